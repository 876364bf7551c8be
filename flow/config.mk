# Conduit-DPS on IHP SG13G2, read by OpenROAD-flow-scripts

export DESIGN_NAME     = conduit_dps
export DESIGN_NICKNAME = conduit_dps
export PLATFORM        = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow
export FLOW_SCRIPTS = $(FLOW_DIR)/scripts
export FLOW_SDC_DIR = $(FLOW_DIR)/sdc

# Sources in design.json order; RTL_DIR can point at another copy of rtl/
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(addprefix $(RTL_DIR)/,$(notdir $(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)))
export SDC_FILE = $(FLOW_SDC_DIR)/flow.sdc

# Macros
SRAM_2P = RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_1P = RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The kit's own views; the flow platform's copy of the 64x64 Liberty gives its outputs a
# maximum capacitance of 6.4e-14 pF, which stops the resizer (RSZ-0169)
SRAMS = $(SRAM_2P) $(SRAM_1P)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Timing corners: map and size at the slow corner, repair at slow and fast
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export HOLD_SLACK_MARGIN = 0.03

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7140
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS += sg13g2_IOPad*
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_keep.tcl

# Floorplan. The pad ring at minimum pitch sets the die: 19 pads of 80 um and two 180 um corners
# a side, with 70 um of bond pad and 70 um to the seal ring outside them. The core rows start on
# the 3.78 um row grid.
export DIE_AREA  = 0 0 2160 2160
export CORE_AREA = 360 362.88 1800 1799.28
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pads.tcl
export PAD_RING = $(FLOW_DIR)/pad_ring.csv
export DONT_BUFFER_PORTS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/setup.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/keepouts.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl

# Placement
export PLACE_DENSITY = 0.60
# The row pieces beside the SRAMs start off the site grid of the full rows, which
# improve_placement does not allow for (DPL-0314, DPL-0033)
export ENABLE_DPO = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SKIP_REPORT_METRICS = 1

# Clock tree. The trunk script places the root cells and the trunk from the clk_core pad, then
# hands the tree roots below it to CTS. IHP's fanout limit of 8 holds for clock nets too.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export CLOCK_TRUNK_BUFFER = sg13g2_buf_8
export CLOCK_TRUNK_SPACING = 500
export CLOCK_ROOT_BUFFER = sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200

# Latency balance below the gates, with the SRAM read clocks early by the plan's lead
export CLOCK_DELAY_CELL = sg13g2_buf_2
export CLOCK_LEAF_BUFFER = sg13g2_buf_4
export CLOCK_BALANCE_TOLERANCE = 0.05
export CLOCK_SRAM_LEAD = 0.3
export CLOCK_ROOT_LEAD = 0.4
export CLOCK_SKEW_LIMIT = 0.6

# Timing repair after the tree, with the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_repair.tcl
export FLOW_SDC = $(FLOW_SDC_DIR)/flow.sdc
export SRAM_HOLD_MARGIN = 0.4

# Global routing, with timing repair on its parasitics and antenna repair with margin
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

# Detailed routing. Decap cells go in before it and fill cells after it. FILL_CELLS holds no decap
# cell, because decaps placed after routing break M1.b.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decaps.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 4
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
