# Wrangel-TLC design configuration

export DESIGN_NAME = wrangel_tlc
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export PROJECT_FLOW = $(PROJECT_ROOT)/flow

# Sources, package first
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/tlc_pkg.sv \
                       $(filter-out %/tlc_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/wrangel_tlc_flow.sdc

# SRAMs from the platform
MACRO_NAMES = fakeram_256x64 fakeram7_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.889
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Analysis corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Floorplan: core 159.678 x 239.49 um (2,957 sites by 887 rows, 1.5:1, long edge west), die 163.674 x
# 245.43 um (40,171 um2) with 1.998 um (37 sites) and 2.97 um (11 rows) of die edge. The clock tree of
# release 1.1 has about 1,900 fewer cells than route9's, whose routed cells, taps and SRAMs (22,055 um2)
# filled 56.4% of a core 2.2% larger; this core keeps that share over the specification's 56%.
export DIE_AREA = 0 0 163.674 245.43
export CORE_AREA = 1.998 2.97 161.676 242.46
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(PROJECT_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PROJECT_FLOW)/check_grid.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/check_grid.tcl

# Routing layers. Clock nets that drive no register (port nets, the tree above the leaves) go on M6 and
# M7, whose resistance is 12 ohm/um against 19 on M5 and 46 on M2.
export MIN_CLK_ROUTING_LAYER = M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree: the stage script reads the constraints again once the tree is built
export CLOCK_TREE_SDC = $(PROJECT_ROOT)/constraints/wrangel_tlc_flow.sdc
