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
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --config flow/config.mk --odb $(PLACED)

# The bad case holds an SRAM turned by 90 degrees, which the check must reject as such.
check-floorplan-bad:
	mkdir -p $(WORK_HOME)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --config flow/config.mk --only macros \
		--def tests/cases/floorplan_bad/rotated_sram.def > $(WORK_HOME)/floorplan_bad.log 2>&1; \
		test $$? -eq 1
	grep "has orientation R90" $(WORK_HOME)/floorplan_bad.log

clock-report:
	python3 scripts/clock_report.py --odb $(CLOCKED)

# The same limits on the routed database, with the sign-off extraction of the slow corner.
SLOW_SPEF = parasitics/slow_1p08V_125C.spef
clock-report-routed:
	python3 scripts/clock_report.py --odb $(SIGNED) --spef $(SIGNOFF_OUT)/$(SLOW_SPEF)

# The routed database before the ECO stage, with its own extraction, has calibration input registers
# over the port window, which the ECO stage then moves.
clock-report-routed-bad:
	python3 scripts/clock_report.py --odb $(FINAL) --spef build/signoff/eco-input/$(SLOW_SPEF) \
		> $(WORK_HOME)/clock_report_routed_bad.log 2>&1; test $$? -eq 1
	grep "FAIL: cal register" $(WORK_HOME)/clock_report_routed_bad.log

# The placed database has no tree yet, so every limit of the report must fail on it.
clock-report-bad:
	mkdir -p $(WORK_HOME)
	python3 scripts/clock_report.py --odb $(PLACED) > $(WORK_HOME)/clock_report_bad.log 2>&1; test $$? -eq 1
	grep "FAIL: insertion delay" $(WORK_HOME)/clock_report_bad.log

LOGS = $(WORK_HOME)/logs/$(STAGE_DIR)
SIGNOFF_OUT = build/signoff/full

.PHONY: broadcast-fanout broadcast-fanout-bad current-density current-density-bad stage-slack stage-slack-bad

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

stage-slack:
	python3 scripts/stage_slack.py --logs $(LOGS) --reports $(REPORTS) --signoff $(SIGNOFF_OUT) \
		$(if $(wildcard $(ECO_RESULTS)/6_final.odb),--eco-logs $(WORK_HOME)/logs/ihp-sg13g2/$(DESIGN)/$(ECO_VARIANT) \
		--eco-reports $(WORK_HOME)/reports/ihp-sg13g2/$(DESIGN)/$(ECO_VARIANT))

stage-slack-bad:
	mkdir -p $(WORK_HOME)
	python3 scripts/stage_slack.py --logs tests/cases/stage_slack_bad/logs --reports tests/cases/stage_slack_bad/reports \
		> $(WORK_HOME)/stage_slack_bad.log 2>&1; test $$? -eq 1
	grep "FAIL: clock tree: .* has no cts__timing__setup__ws" $(WORK_HOME)/stage_slack_bad.log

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
	signoff run signoff/modulation_engine.toml -D variant=$(ECO_VARIANT) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	scripts/run_latency.sh || status=1; \
	scripts/run_reset_x.sh || status=1; \
	scripts/run_scan_shift.sh $(SIGNED) || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory clock-report-routed || status=1; \
	$(MAKE) --no-print-directory clock-report-routed-bad || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory broadcast-fanout FINAL=$(SIGNED) || status=1; \
	$(MAKE) --no-print-directory current-density FINAL=$(SIGNED) || status=1; \
	$(MAKE) --no-print-directory stage-slack || status=1; \
	exit $$status

# Each corner's timing model is written in a session of its own, because with several corners loaded
# the fast model takes the slow clock-to-output.
VIEWS = $(CURDIR)/build/views/$(FLOW_VARIANT)
views: eco
	for corner in slow typ fast; do \
		$(ORFS_ECO) do-generate_abstract CORNERS=$$corner || exit 1; \
	done
	mkdir -p $(VIEWS)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.spef $(VIEWS)/
	cp $(ECO_RESULTS)/$(DESIGN).lef $(foreach corner,slow typ fast,$(ECO_RESULTS)/$(DESIGN)_$(corner).lib) $(VIEWS)/
	ls -l $(VIEWS)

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
	scripts/run_scan_shift.sh $(PLACED)

# runs/routed.png, the README's picture, is written by this target from the signed database
picture:
	QT_QPA_PLATFORM=offscreen ODB=$(SIGNED) IMAGE=runs/routed.png openroad -no_splash -exit flow/scripts/layout_image.tcl

ci: model-test bench-signoff latency reset-x
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory clock-report-bad
	$(MAKE) --no-print-directory broadcast-fanout-bad
	$(MAKE) --no-print-directory stage-slack-bad
	$(MAKE) --no-print-directory scan-shift
