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
.PHONY: clock-report clock-report-bad clock-report-routed clock-report-routed-bad clock-report-sram-bad signoff views eco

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

# SRAM inputs
# Every flop in the fan-in of an SRAM input pin must have its asynchronous clear and set tied off, and
# a reset may reach those flops, through their data or their clock gates' enables, only through flops
# without an asynchronous clear or set.
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_INPUT_ARGS = --liberty $(CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach sram,$(SRAM_MACROS),--liberty $(SRAM_LIB)/$(sram)_typ_1p20V_25C.lib --macro $(sram))

.PHONY: sram-inputs sram-inputs-bad

sram-inputs:
	python3 scripts/check_sram_inputs.py --netlist $(RESULTS)/1_2_yosys.v $(SRAM_INPUT_ARGS) \
		--reset-port core_rst_n --reset-port fabric_rst_n

# The first bad netlist has a flop with its reset on the reset port in front of an SRAM enable, and a
# flop with its reset tied off in front of an address bit. In the second, an SRAM enable flop takes
# its synchronous reset from a reset synchronizer with an asynchronous clear, and the clock gate of a
# flop in front of an address bit takes its enable from the reset port, while a third flop takes its
# reset from a registered copy.
sram-inputs-bad:
	mkdir -p $(WORK_HOME)
	python3 scripts/check_sram_inputs.py --netlist tests/cases/sram_inputs_bad/sram_inputs_bad.v $(SRAM_INPUT_ARGS) \
		--reset-port rst_n > $(WORK_HOME)/sram_inputs_bad.log 2>&1; test $$? -eq 1
	grep "^FAIL: u_table/strobe.* reaches u_table/u_macro A_MEN$$" $(WORK_HOME)/sram_inputs_bad.log
	! grep "address_q" $(WORK_HOME)/sram_inputs_bad.log
	python3 scripts/check_sram_inputs.py --netlist tests/cases/sram_inputs_bad/reset_edges_bad.v $(SRAM_INPUT_ARGS) \
		--reset-port rst_n > $(WORK_HOME)/reset_edges_bad.log 2>&1; test $$? -eq 1
	grep "^FAIL: u_table/reset_sync.* reaches the data or clock gate enable of u_table/strobe.* in front of SRAM inputs$$" \
		$(WORK_HOME)/reset_edges_bad.log
	grep "^FAIL: reset port rst_n reaches the data or clock gate enable of u_table/select.* in front of SRAM inputs$$" \
		$(WORK_HOME)/reset_edges_bad.log
	! grep "reset_copy\|address_q" $(WORK_HOME)/reset_edges_bad.log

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

# With the extraction's capacitances made eight times as large, the largest SRAM outputs must go over
# the bound. Three times served until release 1.2, whose largest load is 31% of the limit.
sram-loads-bad:
	mkdir -p $(WORK_HOME)
	python3 tests/cases/clock_routed_bad/scale_spef.py --spef $(SRAM_LOAD_SPEF) --factor 8 \
		--out $(WORK_HOME)/sram_loads_bad.spef
	$(call sram_loads,$(WORK_HOME)/sram_loads_bad.spef) > $(WORK_HOME)/sram_loads_bad.log 2>&1; test $$? -eq 1
	grep "FAIL: .* SRAM outputs carry more than 90% of their limit" $(WORK_HOME)/sram_loads_bad.log

spare-listing:
	$(OPENROAD_PYTHON) scripts/check_spares.py --odb $(SIGNED) --config flow/config.mk --listing $(VIEWS)/spare_listing.txt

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

# With the wire into each SRAM clock pin given 100 kohm, the SRAMs alone arrive late, and the skew of
# the domain must break its limit.
clock-report-sram-bad:
	mkdir -p $(WORK_HOME)
	python3 tests/cases/clock_routed_bad/slow_pin.py --spef $(SIGNOFF_OUT)/$(SLOW_SPEF) --pin ':A_CLK$$' --ohms 100000 \
		--out $(WORK_HOME)/clock_sram_bad.spef
	python3 scripts/clock_report.py --odb $(SIGNED) --spef $(WORK_HOME)/clock_sram_bad.spef \
		> $(WORK_HOME)/clock_report_sram_bad.log 2>&1; test $$? -eq 1
	grep "FAIL: skew .* of registers and SRAMs exceeds" $(WORK_HOME)/clock_report_sram_bad.log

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
	python3 scripts/stage_slack.py --logs $(LOGS) --reports $(REPORTS) --signoff $(SIGNOFF_OUT) --out $(VIEWS)/stage_slack.txt \
		$(if $(wildcard $(ECO_RESULTS)/6_final.odb),--eco-logs $(WORK_HOME)/logs/ihp-sg13g2/$(DESIGN)/$(ECO_VARIANT) \
		--eco-reports $(WORK_HOME)/reports/ihp-sg13g2/$(DESIGN)/$(ECO_VARIANT))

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

# closure on the routed database
# The ECO stage repairs slew, capacitance, setup and hold against extracted parasitics on a copy of the
# final database in a variant of its own, and the flow's own final steps then report it and write GDS.
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/$(DESIGN)/$(ECO_VARIANT)
SIGNED = $(ECO_RESULTS)/6_final.odb
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ECO_VARIANT)

eco: final
	$(MAKE) --no-print-directory $(SIGNED)

$(SIGNED): $(RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_input.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_input.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	signoff run signoff/modulation_engine.toml -D variant=$(FLOW_VARIANT) --only parasitics --out build/signoff/eco-input
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		ECO_PARASITICS=$(CURDIR)/build/signoff/eco-input/parasitics
	$(ORFS_ECO) do-6_report do-gds

# Every part runs however an earlier one ended, and the target fails if any of them did. The sign-off
# judges the database after the ECO stage. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: eco
	status=0; \
	$(MAKE) --no-print-directory view-lef || status=1; \
	signoff run signoff/modulation_engine.toml -D variant=$(ECO_VARIANT) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	scripts/run_latency.sh || status=1; \
	scripts/run_reset_x.sh || status=1; \
	$(MAKE) --no-print-directory sram-inputs || status=1; \
	scripts/run_scan_shift.sh $(SIGNED) || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory clock-report-routed || status=1; \
	$(MAKE) --no-print-directory clock-report-routed-bad || status=1; \
	$(MAKE) --no-print-directory clock-report-sram-bad || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory broadcast-fanout FINAL=$(SIGNED) || status=1; \
	$(MAKE) --no-print-directory current-density FINAL=$(SIGNED) || status=1; \
	$(MAKE) --no-print-directory stage-slack || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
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

# runs/units.png is written by this target from the database before the ECO stage, which still has the
# synthesis hierarchy. klayout, which draws it, is in the Python named by PYTHON_EXE.
.PHONY: picture-units
picture-units:
	mkdir -p $(WORK_HOME)
	$(OPENROAD_PYTHON) scripts/unit_image.py --odb $(FINAL) --json $(WORK_HOME)/units.json
	$(PYTHON_EXE) scripts/unit_image.py --json $(WORK_HOME)/units.json --image runs/units.png

ci: model-test bench-signoff latency reset-x
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory sram-inputs
	$(MAKE) --no-print-directory sram-inputs-bad
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory check-floorplan-spares-bad
	$(MAKE) --no-print-directory check-spares SPARE_DB=$(PLACED)
	$(MAKE) --no-print-directory check-spares-bad
	$(MAKE) --no-print-directory scan-shift-spares-bad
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
