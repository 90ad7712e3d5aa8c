include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Release 1.2 is a new layout of the release 1.1 netlist in the same outline
# and pins. Its settings differ from release 1.0's only below, so that the
# release 1.0 layout stays reproducible.

# constraints: both modes, with the func-mode hold exception on scan inputs
export SDC_FILE = $(BUILD_DIR)/kufstein_gbx.sdc
export CONSTRAINTS = $(SDC_FILE)

# cells
# Fractional-drive cells are free, the kit's hold buffers among them: the
# router reached every one of them on the trial layouts with no violation,
# and they are most of the area saved (run t01). Clock gates stay as
# synthesis placed them.
override export DONT_USE_CELLS = ICG* DFFHQx4_ASAP7_75t_R

# repair
export HOLD_SLACK_MARGIN = 5

# global route
# Cells on paths with slack are sized down for power after the repairs.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# ECO
# The flow's extraction and timer read hold within 1 ps of sign-off at FF
# (run m03), so the routed database is mended to a small margin only.
export ECO_HOLD_MARGIN = 3
