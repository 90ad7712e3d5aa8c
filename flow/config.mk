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
# The clock tree is built from LVT buffers, which take about 50 ps off the
# insertion delay of an RVT tree. Logic stays RVT.
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
CLOCK_BUFFER_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CLOCK_BUFFER_LIB)_SS_nldm_220122.lib.gz $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CLOCK_BUFFER_LIB)_FF_nldm_220122.lib.gz $(SRAM_LIB)
# The SRAM abstract's M4 supply stripes end 24 nm from its signal pins, inside
# the end-of-line keep-out of every wire that reaches a pin, which left 2,607
# router violations at the pin columns. The flow routes on a run-time copy
# whose stripes start 0.12 um in and whose pin column is blocked on M5,
# written by macro_lef.py at the floorplan step, and the route step then
# mends the wires against the kit's abstract.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(BUILD_DIR)/fakeregfile_128x64.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
export ADDITIONAL_LIBS = $(CLOCK_BUFFER_LIB)_SS_nldm_220122.lib.gz $(SRAM_LIB)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# cells
# The list replaces the platform's, which bars the scan flops that the
# floorplan step swaps in and which repair must be free to size. It keeps the
# platform's bar on fractional-drive cells (*x1p*, *xp*), under which release
# 1.0 was laid out and signed off; release 1.2 frees them.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_R
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_GATE_CELL = AND2x2_ASAP7_75t_R
export SCAN_BUFFER_CELL = BUFx4_ASAP7_75t_R
export SCAN_CHAINS = 16

# floorplan
# Outline frozen with the RTL: the frozen netlist's cells, every flop at its
# scan twin's area, and the eight SRAMs at 54% of the core, with the die at
# 1.6:1 (scripts/outline.py).
export DIE_AREA = 0 0 205.956 128.520
export CORE_AREA = 2.160 2.160 203.796 126.360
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

# repair
# Routed wire on the long nets of the scan enable tree came out up to 7% over
# the global route's estimate and left 16 pins over the slew limit, so repair
# aims 20% under it.
export SLEW_MARGIN = 20

# clock tree
# Sinks with an early offset are detached before the tree and hung on it
# after, and timing is repaired only once the port budgets have moved to the
# built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
	BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Repair keeps 20 ps of setup in hand, so that hold buffers stop short of the
# tx_req inputs' 326 ps budget. Without it four hold buffers, 160 ps at SS,
# left 7 ps of setup at sign-off on paths that met hold by 46 ps at FF.
export SETUP_SLACK_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# ECO
# The flow's timer reads hold in shift mode at FF about 5 ps worse than
# sign-off, and in func mode about 1 ps better. Hold is mended to 15 ps.
export ECO_HOLD_MARGIN = 15
export ECO_SETUP_MARGIN = 20

# fill
# Gaps beside the LVT clock buffers need LVT fillers.
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
	DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# final
# The SRAM view is an abstract with no layout, so the merge may leave its cell
# empty.
export GDS_ALLOW_EMPTY = fakeregfile_128x64
