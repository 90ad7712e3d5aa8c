export DESIGN_NAME = kufstein_gbx
export DESIGN_NICKNAME = kufstein_gbx
export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# synthesis
BUILD_DIR ?= $(PROJECT_DIR)/build/$(DESIGN_NAME)
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_DIR)/constraints/kufstein_gbx.sdc
export CONSTRAINTS = $(SDC_FILE)
export SIGNOFF_MODE ?= func
export CORNER = WC

# corners
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(SRAM_LIB)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# cells
# The list replaces the platform's, which bars the scan flops that the
# floorplan step swaps in and which repair must be free to size.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_R
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_GATE_CELL = AND2x2_ASAP7_75t_R
export SCAN_BUFFER_CELL = BUFx4_ASAP7_75t_R
export SCAN_CHAINS = 16

# floorplan
# DIE_AREA and CORE_AREA come from the outline that the project's Makefile
# derives from the synthesized netlist.
include $(BUILD_DIR)/outline.mk
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_CHANNEL = 7.6

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl
export OR_SEED = 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
