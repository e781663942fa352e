export PLATFORM = ihp-sg13g2
export DESIGN_NAME = modulation_engine
export DESIGN_NICKNAME = modulation_engine

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export NUM_CORES = 8

# sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/func.sdc
export FLOW_SDC = $(SDC_FILE)

# memories
# The views come from the PDK's SRAM library. The platform's copy of the 256x48 Liberty gives A_DOUT a
# maximum capacitance in farads, which the resizer reads as zero.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
ifneq ($(EQUALIZER_TAPS),)
export VERILOG_TOP_PARAMS = EQUALIZER_TAPS $(EQUALIZER_TAPS)
endif

# floorplan
# make outline derives these from the synthesized area at 54% utilization and an aspect of 1.3. They
# are then held fixed. The core's origin sits on the site and row grid, which the tracks start from.
export DIE_AREA ?= 0 0 1494.24 1156.68
export CORE_AREA ?= 10.08 11.34 1484.16 1145.34
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pin_placement.tcl
# every signal pin moved to where the abstract of release 1.0 has it before global placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/fixed_pins.tcl
export FIXED_PINS_LEF = $(PROJECT_DIR)/views/1.0/modulation_engine.lef
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_placement.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export SRAM_CHANNEL = 80
export SRAM_KEEPOUT = 10
# Rows in front of each SRAM's pin edge, past the keep-out, that hold the SRAM output loads through
# global placement and take no spare group. Each channel has 15 free rows, so five a side leave a
# spare group the middle five. Six a side would leave exactly the middle three, but the groups in the
# channels then stretch the columns of the grid to a mean of 150.6 um.
export SRAM_PIN_BAND = 5

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_connect.tcl
export SCAN_CHAINS = 8
export CHANNEL_REGISTERS = u_crossover/u_complement/*

# spare cells
# Groups at a pitch of at most SPARE_PITCH, each with the gates, flops and diodes below (specification,
# section Spare cells). Names start with spare_, which the scan and floorplan checks leave out.
export SPARE_PITCH = 150
export SPARE_GROUP_WIDTH = 40
export SPARE_GATES = sg13g2_inv_1:2 sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_a21oi_1:1 sg13g2_o21ai_1:1 sg13g2_mux2_1:1 sg13g2_xnor2_1:1 sg13g2_buf_4:1
export SPARE_FLOP = sg13g2_sdfrbpq_1:2
export SPARE_DIODE = sg13g2_antennanp:2
export SPARE_TIE_FANOUT = 7
export SPARE_PATTERN = spare_*

# The sign-off run derates net delays by 5%, which the resizer does not, so it repairs slew and
# capacitance with a margin.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# clock tree
# The library's fanout limit of 8 binds the clock tree as well.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export PORT_CLOCK_WINDOW = 0.1
# Enables of clock gates that the tree moved farther than this from their drivers are buffered.
export CLOCK_GATE_REACH = 50
export CLOCK_GATE_ENABLE_BUFFER = sg13g2_buf_4
export HOLD_SLACK_MARGIN = 0.03

# The planned trunk from the clock entry to region taps is kept as an option (CLOCK_TRUNK=1). It gave
# less insertion delay than the stock tree but more skew, and left the DDS port registers up to 0.2 ns
# late, which the port padding cannot pull in, so the stock tree is built.
ifeq ($(CLOCK_TRUNK),1)
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-distance_between_buffers $(CTS_BUF_DISTANCE) -repair_clock_nets
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
export CLOCK_TRUNK_GRID = 2 2
export CLOCK_TRUNK_SPACING = 400
endif

# routing and fill
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
# antenna repair at global route with diodes only (post_global_route.tcl)
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export GRT_ANTENNA_ITERATIONS = 5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# closure on the routed database
export ECO_SETUP_MARGIN = 0.05
# Endpoints that the resizer leaves under the hold margin get this delay cell where setup has the room.
export ECO_HOLD_CELL = sg13g2_dlygate4sd3_1
export ECO_HOLD_SETUP = 1.0
# The plan holds every core port register within 0.15 ns of the mean clock arrival at the slow corner.
# Routing moved some by up to 0.05 ns after the tree's step, so the ECO stage moves those over 0.13 ns.
export PORT_CLOCK_LATE = 0.13
# The SRAM Liberty limits input slew to 0.595 ns at the slow corner.
export SRAM_INPUT_SLEW = 0.5
export SRAM_INPUT_BUFFER = sg13g2_buf_4
# an SRAM output's diode further than this from every gate on its net is removed in the ECO stage
export SRAM_DIODE_REACH = 20
