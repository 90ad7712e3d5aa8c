source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/scan_replace.tcl

# The swap deletes flops that the constraints name, and the timer drops the
# exceptions on deleted objects, so the constraints are read again.
read_sdc $::env(CONSTRAINTS)
