include $(dir $(lastword $(MAKEFILE_LIST)))config_1_2.mk

# kufstein_gbx16 is release 1.3's function at sixteen receive lanes, laid
# out by release 1.2's methods in an outline of its own.
export DESIGN_NAME = kufstein_gbx16
export DESIGN_NICKNAME = kufstein_gbx16
export SDC_FILE = $(BUILD_DIR)/kufstein_gbx16.sdc
export CONSTRAINTS = $(SDC_FILE)

# floorplan
# Outline by release 1.0's rule on this design's netlist of its second RTL
# freeze (74,202 cells, 17,879 scan flops): every flop at its scan twin's
# area and the eight SRAMs at 54% of the core, with the die at 1.6:1
# (scripts/outline.py).
export DIE_AREA = 0 0 209.682 131.220
export CORE_AREA = 2.160 2.160 207.522 129.060

# repair
# Hold must read at least 8 ps in sign-off, so repair works to 10 ps before
# routing on the flow's timer. After routing it works to 15 ps: on scan and
# data inputs the flow's timer read hold up to 6 ps better than sign-off,
# whose input budgets are referred to other registers of the clock tree
# than the flow's (run g04).
export HOLD_SLACK_MARGIN = 10
export ECO_HOLD_MARGIN = 15
