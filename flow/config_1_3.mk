include $(dir $(lastword $(MAKEFILE_LIST)))config_1_2.mk

# Release 1.3 mends hold on the routed release 1.2 database. Sign-off must
# read at least 8 ps at FF, the 4 to 6 ps by which flat chip timing read
# hold inside a block worse than the block alone, plus 2 ps. The flow read
# release 1.2's hold within 1 ps of sign-off at FF (run m03), so the ECO
# mends to 10 ps.
export ECO_HOLD_MARGIN = 10
