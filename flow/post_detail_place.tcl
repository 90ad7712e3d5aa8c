# Setup is repaired once the cells are legal, so that the clock tree starts
# from the real placed paths. Hold waits for the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 931 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
