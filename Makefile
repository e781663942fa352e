SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
export TMPDIR = /tmp

WORK_HOME = $(CURDIR)/build/flow
DESIGN = modulation_engine
FLOW_VARIANT ?= $(if $(EQUALIZER_TAPS),taps$(EQUALIZER_TAPS),base)
STAGE_DIR = ihp-sg13g2/$(DESIGN)/$(FLOW_VARIANT)
RESULTS = $(WORK_HOME)/results/$(STAGE_DIR)
REPORTS = $(WORK_HOME)/reports/$(STAGE_DIR)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT)
OPENROAD_PYTHON = openroad -python -no_splash -exit

PLACED = $(RESULTS)/3_3_place_gp.odb
CLOCKED = $(RESULTS)/4_1_cts.odb
FINAL = $(RESULTS)/6_final.odb

.PHONY: synth floorplan place cts route final outline ci-flow check-floorplan check-floorplan-bad clean-flow
.PHONY: clock-report clock-report-bad clock-report-routed clock-report-routed-bad signoff views eco

synth:
	$(ORFS) synth
	python3 flow/scripts/count_cells.py $(RESULTS)/1_2_yosys.v | tee $(REPORTS)/cell_counts.txt

outline: synth
	python3 flow/scripts/outline.py $(RESULTS)/1_2_yosys.v

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_3_place_report

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

ci-flow: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_3_place_checks FLOW_CHECKS=1
	$(MAKE) --no-print-directory check-floorplan
	signoff run signoff/modulation_engine.toml --early $(PLACED) --out build/signoff-early

check-floorplan:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --config flow/config.mk --odb $(PLACED) $(if $(SPARE_USED),--used $(SPARE_USED))

# The bad case holds an SRAM turned by 90 degrees, which the check must reject as such.
check-floorplan-bad:
	mkdir -p $(WORK_HOME)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --config flow/config.mk --only macros \
		--def tests/cases/floorplan_bad/rotated_sram.def > $(WORK_HOME)/floorplan_bad.log 2>&1; \
		test $$? -eq 1
	grep "has orientation R90" $(WORK_HOME)/floorplan_bad.log

# A spare left in the scan group must break the chain count.
check-floorplan-spares-bad:
	mkdir -p $(WORK_HOME)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --config flow/config.mk --only scan --spare-pattern '' \
		--odb $(PLACED) > $(WORK_HOME)/floorplan_spares_bad.log 2>&1; test $$? -eq 1
	grep "FAIL  scan: the chains hold .* of .* scan flops" $(WORK_HOME)/floorplan_spares_bad.log

# A spare flop on a chain but left off the list of used spares must break the chain count.
check-floorplan-used-bad:
	@test -n "$(SPARE_USED)" || { echo "FAIL: SPARE_USED names no list of used spares"; exit 1; }
	mkdir -p $(WORK_HOME)
	python3 tests/cases/spares_used_bad/leave_out.py --used $(SPARE_USED) --role register --chained \
		--out $(WORK_HOME)/floorplan_used_bad.txt
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --config flow/config.mk --only scan \
		--used $(WORK_HOME)/floorplan_used_bad.txt --odb $(SPARE_DB) > $(WORK_HOME)/floorplan_used_bad.log 2>&1; \
		test $$? -eq 1
	grep "FAIL  scan: the chains hold .* of .* scan flops" $(WORK_HOME)/floorplan_used_bad.log

# spare cells
# SPARE_USED names the ECO stage's list of used spares, and without it every spare is judged free.
SPARE_DB = $(SIGNED)
SPARE_USED ?=

.PHONY: check-spares check-spares-bad scan-shift-spares-bad check-floorplan-spares-bad spare-listing
.PHONY: check-spares-used-bad scan-shift-used-bad check-floorplan-used-bad

check-spares:
	$(OPENROAD_PYTHON) scripts/check_spares.py --odb $(SPARE_DB) --config flow/config.mk $(if $(SPARE_USED),--used $(SPARE_USED))

# The bad database has every other column of groups removed, one spare gate free of dont_touch and one
# spare flop off the clock.
check-spares-bad:
	mkdir -p $(WORK_HOME)
	SPARES_GOOD=$(PLACED) SPARES_BAD=$(WORK_HOME)/spares_bad.odb openroad -no_splash -exit \
		tests/cases/spares_bad/thin_out.tcl > $(WORK_HOME)/spares_bad_write.log 2>&1
	$(OPENROAD_PYTHON) scripts/check_spares.py --odb $(WORK_HOME)/spares_bad.odb --config flow/config.mk \
		> $(WORK_HOME)/spares_bad.log 2>&1; test $$? -eq 1
	grep "FAIL: .* lies .* um from the nearest spare group" $(WORK_HOME)/spares_bad.log
	grep "FAIL: spare_x00y00_nand2_1_0 is not dont_touch" $(WORK_HOME)/spares_bad.log
	grep "FAIL: spare_x00y00_flop_0/CLK is not on the core_clk tree" $(WORK_HOME)/spares_bad.log

# A used gate left off the list is judged as a free spare, whose output must be open.
check-spares-used-bad:
	@test -n "$(SPARE_USED)" || { echo "FAIL: SPARE_USED names no list of used spares"; exit 1; }
	mkdir -p $(WORK_HOME)
	python3 tests/cases/spares_used_bad/leave_out.py --used $(SPARE_USED) --role logic \
		--out $(WORK_HOME)/spares_used_bad.txt
	$(OPENROAD_PYTHON) scripts/check_spares.py --odb $(SPARE_DB) --config flow/config.mk \
		--used $(WORK_HOME)/spares_used_bad.txt > $(WORK_HOME)/spares_used_bad.log 2>&1; test $$? -eq 1
	grep "FAIL: spare_[^ ]* drives " $(WORK_HOME)/spares_used_bad.log

# Counted as scan flops, the spares must break the chain trace.
scan-shift-spares-bad:
	mkdir -p $(WORK_HOME)
	scripts/run_scan_shift.sh --keep-spares $(PLACED) > $(WORK_HOME)/scan_shift_spares_bad.log 2>&1; test $$? -eq 1
	grep "Error: .* of .* scan flops are on a chain" $(WORK_HOME)/scan_shift_spares_bad.log

# A spare flop on a chain but left off the list of used spares must break the chain trace.
scan-shift-used-bad:
	@test -n "$(SPARE_USED)" || { echo "FAIL: SPARE_USED names no list of used spares"; exit 1; }
	mkdir -p $(WORK_HOME)
	python3 tests/cases/spares_used_bad/leave_out.py --used $(SPARE_USED) --role register --chained \
		--out $(WORK_HOME)/scan_shift_used_bad.txt
	scripts/run_scan_shift.sh --used $(WORK_HOME)/scan_shift_used_bad.txt $(SPARE_DB) \
		> $(WORK_HOME)/scan_shift_used_bad.log 2>&1; test $$? -eq 1
	grep "Error: .* of .* scan flops are on a chain" $(WORK_HOME)/scan_shift_used_bad.log

# Load and read-path setup slack of every used SRAM output at the slow corner, on the sign-off's
# database and extraction. Each load must stay within 90% of the macro's limit.
SRAM_LOAD_SHARE = 0.9
SRAM_LOAD_SPEF = $(SIGNOFF_OUT)/$(SLOW_SPEF)
sram_loads = SRAM_ODB=$(SIGNOFF_OUT)/layout/final.odb SRAM_SDC=flow/constraints/func.sdc SRAM_MODE=func \
	SRAM_CORNER=slow_1p08V_125C SRAM_SPEF=$(1) SRAM_LOAD_SHARE=$(SRAM_LOAD_SHARE) \
	SRAM_LIBERTY="$(subst $(comma), ,$(VIEW_LIBERTY_slow_1p08V_125C))" openroad -no_splash -exit scripts/report_sram_loads.tcl

.PHONY: sram-loads sram-loads-bad
sram-loads:
	$(call sram_loads,$(SRAM_LOAD_SPEF)) > $(SIGNOFF_OUT)/sram_loads.log 2>&1; status=$$?; \
		grep "^slow_1p08V_125C \|^PASS\|^FAIL\|rror" $(SIGNOFF_OUT)/sram_loads.log | tee $(SIGNOFF_OUT)/sram_loads.txt; exit $$status

# With the extraction's capacitances tripled, the largest SRAM outputs must go over the bound.
sram-loads-bad:
	mkdir -p $(WORK_HOME)
	python3 tests/cases/clock_routed_bad/scale_spef.py --spef $(SRAM_LOAD_SPEF) --factor 3 \
		--out $(WORK_HOME)/sram_loads_bad.spef
	$(call sram_loads,$(WORK_HOME)/sram_loads_bad.spef) > $(WORK_HOME)/sram_loads_bad.log 2>&1; test $$? -eq 1
	grep "FAIL: .* SRAM outputs carry more than 90% of their limit" $(WORK_HOME)/sram_loads_bad.log

spare-listing:
	mkdir -p $(VIEWS)
	$(OPENROAD_PYTHON) scripts/check_spares.py --odb $(SIGNED) --config flow/config.mk --used $(SPARE_USED_LIST) \
		--listing $(VIEWS)/spare_listing.txt

clock-report:
	python3 scripts/clock_report.py --odb $(CLOCKED)

# The same limits on the routed database, with the sign-off extraction of the slow corner.
SLOW_SPEF = parasitics/slow_1p08V_125C.spef
clock-report-routed:
	python3 scripts/clock_report.py --odb $(SIGNED) --spef $(SIGNOFF_OUT)/$(SLOW_SPEF)

# The signed database with its extraction's capacitances made three times as large must break the
# insertion delay limit. (The database before the ECO stage served until release 1.0, but whether its
# port registers lie outside the window changes from build to build.)
clock-report-routed-bad:
	mkdir -p $(WORK_HOME)
	python3 tests/cases/clock_routed_bad/scale_spef.py --spef $(SIGNOFF_OUT)/$(SLOW_SPEF) --factor 3 \
		--out $(WORK_HOME)/clock_routed_bad.spef
	python3 scripts/clock_report.py --odb $(SIGNED) --spef $(WORK_HOME)/clock_routed_bad.spef \
		> $(WORK_HOME)/clock_report_routed_bad.log 2>&1; test $$? -eq 1
	grep "FAIL: insertion delay" $(WORK_HOME)/clock_report_routed_bad.log

# The placed database has no tree yet, so every limit of the report must fail on it.
clock-report-bad:
	mkdir -p $(WORK_HOME)
	python3 scripts/clock_report.py --odb $(PLACED) > $(WORK_HOME)/clock_report_bad.log 2>&1; test $$? -eq 1
	grep "FAIL: insertion delay" $(WORK_HOME)/clock_report_bad.log

LOGS = $(WORK_HOME)/logs/$(STAGE_DIR)
SIGNOFF_OUT = build/signoff/full

.PHONY: broadcast-fanout broadcast-fanout-bad current-density current-density-bad feed-points stage-slack stage-slack-bad

broadcast-fanout:
	$(OPENROAD_PYTHON) scripts/broadcast_fanout.py --odb $(FINAL)

# One crossover broadcast register of the bad netlist drives 30 inverters.
broadcast-fanout-bad:
	mkdir -p $(WORK_HOME)
	$(OPENROAD_PYTHON) scripts/broadcast_fanout.py --verilog tests/cases/broadcast_bad/broadcast_bad.v \
		--top broadcast_bad > $(WORK_HOME)/broadcast_fanout_bad.log 2>&1; test $$? -eq 1
	grep "FAIL: .* drives 30 loads" $(WORK_HOME)/broadcast_fanout_bad.log

current-density:
	$(OPENROAD_PYTHON) scripts/current_density.py --odb $(FINAL) --ir $(SIGNOFF_OUT)/ir

# The bad segments lie on TopMetal1 stripes of the grid, so the stripe widths come from the final database.
current-density-bad:
	mkdir -p $(WORK_HOME)
	$(OPENROAD_PYTHON) scripts/current_density.py --odb $(FINAL) --ir tests/cases/current_bad \
		> $(WORK_HOME)/current_density_bad.log 2>&1; test $$? -eq 1
	grep "FAIL: TopMetal1 carries" $(WORK_HOME)/current_density_bad.log

# The chip's TopMetal2 straps assumed for the sign-off's feed points: 20 um wide, each net every 300 um,
# VDD first at 75 um and VSS at 225 um above the die's lower edge. The output is the [power] table of
# signoff/modulation_engine.toml.
feed-points:
	$(OPENROAD_PYTHON) scripts/feed_points.py --odb $(FINAL) --pitch 300 --width 20 --offset 75 225

stage-slack:
	python3 scripts/stage_slack.py --logs $(BASE_WORK)/logs/ihp-sg13g2/$(DESIGN)/base \
		--reports $(BASE_WORK)/reports/ihp-sg13g2/$(DESIGN)/base --signoff $(SIGNOFF_OUT) --out $(VIEWS)/stage_slack.txt \
		--eco-logs $(ECO_LOGS) --eco-reports $(ECO_REPORTS)

stage-slack-bad:
	mkdir -p $(WORK_HOME)
	python3 scripts/stage_slack.py --logs tests/cases/stage_slack_bad/logs --reports tests/cases/stage_slack_bad/reports \
		> $(WORK_HOME)/stage_slack_bad.log 2>&1; test $$? -eq 1
	grep "FAIL: clock tree: .* has no cts__timing__setup__ws" $(WORK_HOME)/stage_slack_bad.log

.PHONY: clone-listing lef-check lef-check-bad

clone-listing:
	$(OPENROAD_PYTHON) scripts/clone_listing.py --odb $(SIGNED) --out $(VIEWS)/clone_listing.txt

lef-check:
	python3 scripts/check_lef.py --lef $(VIEWS)/$(DESIGN).lef --config flow/config.mk

# The bad abstract has a DDS pin on the top edge, VSS on Metal5, a TopMetal2 obstruction and an antenna statement.
lef-check-bad:
	mkdir -p $(WORK_HOME)
	python3 scripts/check_lef.py --lef tests/cases/lef_bad/modulation_engine.lef --config flow/config.mk \
		> $(WORK_HOME)/lef_check_bad.log 2>&1; test $$? -eq 1
	grep "FAIL: dds_valid is on the top edge" $(WORK_HOME)/lef_check_bad.log

# extra rule decks
# The kit's extra rules run on the signed GDS in a folder of their own. They take hours on one core at
# this size, so the sign-off leaves them out and this target stands apart from make signoff.
DRC_EXTRA = build/drc-extra
DRC_EXTRA_TIMEOUT = 36000

.PHONY: drc-extra drc-extra-bad

drc-extra:
	mkdir -p $(DRC_EXTRA)
	timeout $(DRC_EXTRA_TIMEOUT) klayout -b -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
		-rd input=$(ECO_RESULTS)/6_final.gds -rd topcell=$(DESIGN) -rd report=$(CURDIR)/$(DRC_EXTRA)/maximal.lyrdb \
		-rd threads=4 -rd run_mode=deep -rd log=$(CURDIR)/$(DRC_EXTRA)/maximal.log > $(DRC_EXTRA)/klayout.log 2>&1
	python3 scripts/count_markers.py $(DRC_EXTRA)/maximal.lyrdb

# The stricter copy of the kit's antenna deck, on the signed GDS or on another named by ANTENNA_GDS.
ANTENNA_GDS = $(ECO_RESULTS)/6_final.gds
ANTENNA_STRICT = build/antenna-strict

.PHONY: antenna-strict
antenna-strict:
	scripts/run_antenna_strict.sh $(ANTENNA_GDS) $(ANTENNA_STRICT)

# The bad report holds one Metal1 spacing marker.
drc-extra-bad:
	mkdir -p $(WORK_HOME)
	python3 scripts/count_markers.py tests/cases/drc_bad/markers.lyrdb > $(WORK_HOME)/drc_extra_bad.log 2>&1; test $$? -eq 1
	grep "FAIL: 1 markers of rule M1.b" $(WORK_HOME)/drc_extra_bad.log

# base
# Release 1.2 is a metal-only change of release 1.1. The base is built by the 1.1 commit's own flow in a
# copy of that commit with its own build folder, and nothing goes on unless its databases and GDS are
# those that the 1.1 record gives.
BASE_COMMIT = 4300ff58078a8ca6610b8eec5e3b62ec5b90a4f9
BASE_DIR = $(CURDIR)/build/base
BASE_WORK = $(BASE_DIR)/build/flow
BASE_RESULTS = $(BASE_WORK)/results/ihp-sg13g2/$(DESIGN)
BASE_PLACED = $(BASE_RESULTS)/base/3_3_place_gp.odb
BASE_CLOCKED = $(BASE_RESULTS)/base/4_1_cts.odb
BASE_SIGNED = $(BASE_RESULTS)/base_eco/6_final.odb
BASE_GDS = $(BASE_RESULTS)/base_eco/6_final.gds
BASE_SIGNOFF = $(BASE_DIR)/build/signoff/signed
BASE_LIST = flow/base_1.1.sha1

.PHONY: base base-build base-check base-check-bad base-extract

base:
	python3 scripts/check_base.py --list $(BASE_LIST) --root $(BASE_RESULTS) > /dev/null 2>&1 \
		|| $(MAKE) --no-print-directory base-build
	$(MAKE) --no-print-directory base-check

# The copy's make runs apart from this one, so that none of this Makefile's settings reach it.
base-build:
	rm -rf $(BASE_DIR)
	mkdir -p $(BASE_DIR)/src $(BASE_DIR)/build
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/src
	ln -s ../build $(BASE_DIR)/src/build
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -C $(BASE_DIR)/src eco > $(BASE_DIR)/eco.log 2>&1 \
		|| { tail -20 $(BASE_DIR)/eco.log; exit 1; }

base-check:
	python3 scripts/check_base.py --list $(BASE_LIST) --root $(BASE_RESULTS) | tee $(BASE_DIR)/base_check.txt

# A base whose signed database is another build's, and whose GDS has one cell shape moved, must fail.
base-check-bad:
	mkdir -p $(WORK_HOME)
	$(PYTHON_EXE) tests/cases/gds_layers_bad/move_shape.py --gds $(BASE_GDS) --out $(WORK_HOME)/base_bad.gds \
		--top $(DESIGN) --layer 1/0 --cell sg13g2_a21o_1
	python3 scripts/check_base.py --list $(BASE_LIST) --root $(BASE_RESULTS) \
		--file base_eco/6_final.odb=$(BASE_RESULTS)/base/6_final.odb --file base_eco/6_final.gds=$(WORK_HOME)/base_bad.gds \
		> $(WORK_HOME)/base_check_bad.log 2>&1; test $$? -eq 1
	grep "FAIL: base_eco/6_final.odb 2786bd3f" $(WORK_HOME)/base_check_bad.log
	grep "FAIL: base_eco/6_final.gds" $(WORK_HOME)/base_check_bad.log

# The sign-off extraction of the signed base, by the 1.1 configuration in the copy.
base-extract: base
	cd $(BASE_DIR)/src && signoff run signoff/modulation_engine.toml -D variant=base_eco --only parasitics \
		--out $(BASE_SIGNOFF) > $(BASE_DIR)/extract.log 2>&1 || { tail -20 $(BASE_DIR)/extract.log; exit 1; }

# metal-only change
# The RTL of 1.2 is synthesized in a variant of its own, and the patch program finds its cut points in
# the signed base. The stage then builds the patch from free spares, stitches the new registers into
# the scan chains and routes the changed nets on Metal2 and Metal3 with every other net held. The
# flow's own final steps report the result and write its GDS.
ECO_VARIANT = flags
ECO_DIR = build/eco/$(ECO_VARIANT)
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/$(DESIGN)/$(ECO_VARIANT)
ECO_REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/$(DESIGN)/$(ECO_VARIANT)
ECO_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/$(DESIGN)/$(ECO_VARIANT)
SIGNED = $(ECO_RESULTS)/6_final.odb
SPARE_USED_LIST = $(ECO_REPORTS)/6_spare_eco_used.txt
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ECO_VARIANT)
STDCELL_TYP = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SPARE_GATES := $(shell sed -n 's/^export SPARE_GATES = //p' flow/config.mk)
SPARE_FLOP := $(shell sed -n 's/^export SPARE_FLOP = //p' flow/config.mk)
SPARE_PATTERN := $(shell sed -n 's/^export SPARE_PATTERN = //p' flow/config.mk)
SPARE_DIODE := $(shell sed -n 's/^export SPARE_DIODE = //p' flow/config.mk)
# the library's fanout limit, which a rewired net must keep
SPARE_MAX_FANOUT = 8
# a patch net's loads beyond this distance from its driver get a spare buffer
SPARE_REPEAT_UM = 400
# the flow's hold margin, which a new scan hop must keep at every corner
SCAN_HOLD_MARGIN = 0.03
SPARE_KINDS = $(subst $(space),$(comma),$(foreach entry,$(SPARE_GATES),$(firstword $(subst :, ,$(entry)))))
SPARE_FLOP_CELL = $(firstword $(subst :, ,$(SPARE_FLOP)))
SLOW = slow_1p08V_125C

.PHONY: eco eco-synth eco-tables eco-patch eco-stage eco-timing compare-layers compare-layers-bad

eco-synth:
	$(ORFS_ECO) synth

# Setup slack of every net at slow in functional mode, and shift-mode hold of every scan hop at each
# corner, on the signed base and its extraction. Each corner is timed in a session of its own.
eco-tables: base-extract
	mkdir -p $(ECO_DIR)
	ECO_ODB=$(BASE_SIGNED) ECO_SDC=flow/constraints/func.sdc ECO_MODE=func ECO_SPEF=$(BASE_SIGNOFF)/parasitics/$(SLOW).spef \
		ECO_LIBERTY="$(subst $(comma), ,$(VIEW_LIBERTY_$(SLOW)))" ECO_OUT=$(ECO_DIR)/net_slack.txt \
		ECO_PATTERN='$(SPARE_PATTERN)' ECO_DIODE=$(SPARE_DIODE) openroad -no_splash -exit scripts/eco_net_slack.tcl
	$(foreach corner,$(VIEW_CORNERS),ECO_ODB=$(BASE_SIGNED) ECO_SDC=flow/constraints/shift.sdc \
		ECO_SPEF=$(BASE_SIGNOFF)/parasitics/$(corner).spef ECO_LIBERTY="$(subst $(comma), ,$(VIEW_LIBERTY_$(corner)))" \
		ECO_CORNER=$(corner) ECO_OUT=$(ECO_DIR)/hops_$(corner).txt openroad -no_splash -exit scripts/eco_scan_hops.tcl &&) true

eco-patch: eco-synth eco-tables
	python3 scripts/eco_patch.py --old $(BASE_RESULTS)/base_eco/6_final.v --new $(ECO_RESULTS)/1_2_yosys.v --top $(DESIGN) \
		--liberty $(STDCELL_TYP) --kinds $(SPARE_KINDS) --flop $(SPARE_FLOP_CELL) --hold scan_enable=0 --hold test_mode=0 \
		--net-slack $(ECO_DIR)/net_slack.txt --work $(ECO_DIR)/patch --out $(ECO_DIR)/patch.json | tee $(ECO_DIR)/patch.log

# The stage starts from the signed base and writes the flow's 6_1_fill files.
eco-stage:
	mkdir -p $(ECO_RESULTS)
	cp $(BASE_SIGNED) $(ECO_RESULTS)/6_eco_input.odb
	for name in 6_eco_input 6_1_fill 6_final; do cp $(BASE_RESULTS)/base_eco/6_final.sdc $(ECO_RESULTS)/$$name.sdc; done
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_eco.tcl RUN_LOG_NAME_STEM=6_spare_eco \
		ECO_PATCH=$(CURDIR)/$(ECO_DIR)/patch.json SPARE_MAX_FANOUT=$(SPARE_MAX_FANOUT) \
		ECO_HOPS="$(foreach corner,$(VIEW_CORNERS),$(corner) $(CURDIR)/$(ECO_DIR)/hops_$(corner).txt)" \
		SCAN_HOLD_MARGIN=$(SCAN_HOLD_MARGIN) ECO_ROUTE_WORK=$(CURDIR)/$(ECO_DIR)/route \
		SPARE_REPEAT_UM=$(SPARE_REPEAT_UM) SPARE_REPEATER=sg13g2_buf_4 SPARE_SCAN_INVERTER=sg13g2_inv_1
	$(ORFS_ECO) do-6_report do-gds
	python3 scripts/compare_wiring.py --start $(BASE_RESULTS)/base_eco/6_final.def --eco $(ECO_RESULTS)/6_final.def \
		--out $(ECO_DIR)/changed_nets.txt | tee $(ECO_DIR)/changed_nets.log

eco: eco-patch
	$(MAKE) --no-print-directory eco-stage
	$(MAKE) --no-print-directory compare-layers

# Masks of every layer below Metal1, the cells' own shapes on the metal and via layers, and the layers
# from Via3 upward must stay those of 1.1.
GDS_BEFORE = $(BASE_GDS)
GDS_AFTER = $(ECO_RESULTS)/6_final.gds
KEEP = base,Metal4,Via3,Via4,Metal5,TopVia1,TopMetal1
LAYERS_TIMEOUT = 1200

compare-layers:
	mkdir -p $(ECO_DIR)
	timeout $(LAYERS_TIMEOUT) $(PYTHON_EXE) scripts/compare_layers.py --before $(GDS_BEFORE) --after $(GDS_AFTER) \
		--top $(DESIGN) --keep $(KEEP) --threads 4 --out $(ECO_DIR)/layers.txt

# The bad copy of GDS_BEFORE has one Activ shape of one placed sg13g2_a21o_1 moved by 0.5 um.
compare-layers-bad:
	mkdir -p $(WORK_HOME)
	$(PYTHON_EXE) tests/cases/gds_layers_bad/move_shape.py --gds $(GDS_BEFORE) --out $(WORK_HOME)/gds_layers_bad.gds \
		--top $(DESIGN) --layer 1/0 --cell sg13g2_a21o_1
	timeout $(LAYERS_TIMEOUT) $(PYTHON_EXE) scripts/compare_layers.py --before $(GDS_BEFORE) \
		--after $(WORK_HOME)/gds_layers_bad.gds --top $(DESIGN) --keep $(KEEP) --threads 4 \
		> $(WORK_HOME)/gds_layers_bad.log 2>&1; test $$? -eq 1
	grep "^FAIL: kept layers changed: Activ.drawing 1/0$$" $(WORK_HOME)/gds_layers_bad.log

# Setup and hold at each changed endpoint, the new scan data pins and the scan data pins after them,
# in both modes at every corner, one corner a session, with the sign-off extraction.
eco-timing:
	rm -f $(ECO_DIR)/timing.txt
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),ECO_ODB=$(SIGNED) ECO_SDC=flow/constraints/$(mode).sdc \
		ECO_MODE=$(mode) ECO_CORNER=$(corner) ECO_SPEF=$(SIGNOFF_OUT)/parasitics/$(corner).spef \
		ECO_PINS=$(ECO_REPORTS)/6_spare_eco_pins_$(mode).txt ECO_LIBERTY="$(subst $(comma), ,$(VIEW_LIBERTY_$(corner)))" \
		openroad -no_splash -exit scripts/eco_timing.tcl | grep "^$(corner) " | sed "s/^/$(mode) /" >> $(ECO_DIR)/timing.txt &&)) true
	cat $(ECO_DIR)/timing.txt

# Every part runs however an earlier one ended, and the target fails if any of them did. The sign-off
# judges the database after the metal-only stage. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: eco
	status=0; \
	$(MAKE) --no-print-directory view-lef || status=1; \
	signoff run signoff/modulation_engine.toml -D variant=$(ECO_VARIANT) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory base-check-bad || status=1; \
	$(MAKE) --no-print-directory compare-layers-bad || status=1; \
	$(MAKE) --no-print-directory eco-timing || status=1; \
	scripts/run_latency.sh || status=1; \
	scripts/run_reset_x.sh || status=1; \
	scripts/run_scan_shift.sh --used $(SPARE_USED_LIST) $(SIGNED) || status=1; \
	$(MAKE) --no-print-directory scan-shift-used-bad SPARE_USED=$(SPARE_USED_LIST) || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCKED=$(BASE_CLOCKED) || status=1; \
	$(MAKE) --no-print-directory clock-report-routed || status=1; \
	$(MAKE) --no-print-directory clock-report-routed-bad || status=1; \
	$(MAKE) --no-print-directory check-floorplan PLACED=$(SIGNED) SPARE_USED=$(SPARE_USED_LIST) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-used-bad SPARE_USED=$(SPARE_USED_LIST) || status=1; \
	$(MAKE) --no-print-directory broadcast-fanout FINAL=$(SIGNED) || status=1; \
	$(MAKE) --no-print-directory current-density FINAL=$(SIGNED) || status=1; \
	$(MAKE) --no-print-directory stage-slack || status=1; \
	$(MAKE) --no-print-directory check-spares SPARE_USED=$(SPARE_USED_LIST) || status=1; \
	$(MAKE) --no-print-directory check-spares-used-bad SPARE_USED=$(SPARE_USED_LIST) || status=1; \
	$(MAKE) --no-print-directory sram-loads || status=1; \
	$(MAKE) --no-print-directory sram-loads-bad || status=1; \
	exit $$status

# hand-off views
# Every view is written from the signed database, the sign-off extraction and the constraints as
# sign-off reads them. Each corner's model is written in a session of its own, because with several
# corners loaded the fast model takes the slow clock-to-output.
VIEWS = $(CURDIR)/build/views/$(FLOW_VARIANT)
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift
CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
comma := ,
space := $(subst ,, )
view_liberty = $(CELL_LIB)/sg13g2_stdcell_$(1).lib$(comma)$(SRAM_LIB)/RM_IHPSG13_1P_256x32_c2_bm_bist_$(2).lib$(comma)$(SRAM_LIB)/RM_IHPSG13_1P_256x48_c2_bm_bist_$(2).lib
VIEW_LIBERTY_slow_1p08V_125C = $(call view_liberty,slow_1p08V_125C,slow_1p08V_125C)
VIEW_LIBERTY_typ_1p20V_25C = $(call view_liberty,typ_1p20V_25C,typ_1p20V_25C)
# the SRAM's fast view is characterized at -55 C
VIEW_LIBERTY_fast_1p32V_m40C = $(call view_liberty,fast_1p32V_m40C,fast_1p32V_m55C)
VIEW_OPENROAD = openroad -threads 4 -no_splash -exit
# The fast model serves hold at the chip, so its clock-to-output is the early arrival. The slow and
# typical models give the late one.
VIEW_EARLY_CORNERS = fast_1p32V_m40C

.PHONY: view-files view-lef check-views check-views-bad

# The sign-off compares this abstract with that of release 1.0, so make signoff writes it first.
view-lef:
	mkdir -p $(VIEWS)/check
	VIEW_ODB=$(SIGNED) VIEW_LEF=$(VIEWS)/$(DESIGN).lef $(VIEW_OPENROAD) scripts/write_view_lef.tcl > $(VIEWS)/check/lef.log

views: eco
	$(MAKE) --no-print-directory view-files

view-files:
	mkdir -p $(VIEWS)/check
	cp $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(VIEWS)/
	$(MAKE) --no-print-directory view-lef
	for corner in $(VIEW_CORNERS); do \
		cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $(VIEWS)/$(DESIGN)_$$corner.spef || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
		VIEW_ODB=$(SIGNED) VIEW_SDC=flow/constraints/$$mode.sdc VIEW_MODE=$$mode \
		VIEW_CORNERS="$(foreach corner,$(VIEW_CORNERS),$(corner) {$(SIGNOFF_OUT)/parasitics/$(corner).spef $(subst $(comma), ,$(VIEW_LIBERTY_$(corner)))})" \
		$(VIEW_OPENROAD) scripts/view_references.tcl > $(VIEWS)/check/references_$$mode.log || exit 1; \
		python3 scripts/write_view_sdc.py --sdc flow/constraints/$$mode.sdc --mode $$mode \
			--references $(VIEWS)/check/references_$$mode.log --out $(VIEWS)/$(DESIGN)_$$mode.sdc || exit 1; \
	done
	$(foreach corner,$(VIEW_CORNERS),python3 scripts/write_view_liberty.py --odb $(SIGNED) \
		--spef $(SIGNOFF_OUT)/parasitics/$(corner).spef --sdc $(VIEWS)/$(DESIGN)_func.sdc \
		--liberty $(VIEW_LIBERTY_$(corner)) --out $(VIEWS)/$(DESIGN)_$(corner).lib \
		$(if $(filter $(corner),$(VIEW_EARLY_CORNERS)),--early) &&) true
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory clone-listing lef-check stage-slack spare-listing VIEWS=$(VIEWS)
	ls -l $(VIEWS)

check-views:
	python3 scripts/check_views.py --views $(VIEWS) --odb $(SIGNED) --parasitics $(SIGNOFF_OUT)/parasitics \
		--early-corners $(subst $(space),$(comma),$(VIEW_EARLY_CORNERS)) \
		$(foreach corner,$(VIEW_CORNERS),--cell-liberty $(corner)=$(VIEW_LIBERTY_$(corner)))

# The bad model's dds_valid rises 50 ps late against the timing figures kept beside it.
check-views-bad:
	mkdir -p $(WORK_HOME)
	python3 scripts/check_views.py --views tests/cases/views_bad --figures tests/cases/views_bad \
		--corners slow_1p08V_125C --work $(WORK_HOME)/views_bad > $(WORK_HOME)/check_views_bad.log 2>&1; test $$? -eq 1
	grep "FAIL: slow_1p08V_125C dds_valid clock-to-output rise .* off by +50" $(WORK_HOME)/check_views_bad.log

clean-flow:
	rm -rf $(WORK_HOME)/*/$(STAGE_DIR)

# checks on every landing
.PHONY: ci model-test bench-signoff latency reset-x scan-shift picture

model-test:
	python3 -m pytest -q model/test_model.py

bench-signoff:
	signoff run signoff/modulation_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

latency:
	scripts/run_latency.sh

reset-x:
	scripts/run_reset_x.sh

scan-shift:
	scripts/run_scan_shift.sh $(if $(SPARE_USED),--used $(SPARE_USED)) $(PLACED)

# runs/routed.png, the README's picture, is written by this target from the signed database
picture:
	QT_QPA_PLATFORM=offscreen ODB=$(SIGNED) IMAGE=runs/routed.png openroad -no_splash -exit flow/scripts/layout_image.tcl

# runs/units.png is written by this target from the base's database before its closing ECO, which
# still has the synthesis hierarchy. klayout, which draws it, is in the Python named by PYTHON_EXE.
.PHONY: picture-units
picture-units:
	mkdir -p $(WORK_HOME)
	$(OPENROAD_PYTHON) scripts/unit_image.py --odb $(BASE_RESULTS)/base/6_final.odb --json $(WORK_HOME)/units.json
	$(PYTHON_EXE) scripts/unit_image.py --json $(WORK_HOME)/units.json --image runs/units.png

ci: model-test bench-signoff latency reset-x
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory check-floorplan-spares-bad
	$(MAKE) --no-print-directory check-spares SPARE_DB=$(PLACED)
	$(MAKE) --no-print-directory check-spares-bad
	$(MAKE) --no-print-directory scan-shift-spares-bad
	$(MAKE) --no-print-directory eco-patch-cases
	$(MAKE) --no-print-directory clock-report-bad
	$(MAKE) --no-print-directory broadcast-fanout-bad
	$(MAKE) --no-print-directory stage-slack-bad
	$(MAKE) --no-print-directory lef-check-bad
	$(MAKE) --no-print-directory check-views-bad
	$(MAKE) --no-print-directory drc-extra-bad
	$(MAKE) --no-print-directory scan-shift

# The patch program's small cases: a good change that must be proved, and three bad ones that must fail.
.PHONY: eco-patch-cases
eco-patch-cases:
	mkdir -p $(WORK_HOME)/eco_patch_cases
	WORK=$(WORK_HOME)/eco_patch_cases bash tests/cases/eco_patch/run_cases.sh
