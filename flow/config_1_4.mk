include $(dir $(lastword $(MAKEFILE_LIST)))config_1_2.mk

# Release 1.4 is a new layout of the release 1.4 netlist by release 1.2's
# methods, in the outline and pins of releases 1.0 to 1.3.

# repair
# Hold must read at least 8 ps at FF in sign-off, so repair works to 10 ps
# before routing and after it, on the flow's timer.
export HOLD_SLACK_MARGIN = 10
export ECO_HOLD_MARGIN = 10
