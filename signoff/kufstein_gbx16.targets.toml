# the specification's targets that the project's own scripts measure, for
# kufstein_gbx16, with release 1.2's bound on hold buffers

[clock_tree]
corners = ["SS", "FF"]
insertion_delay_ps = 350
skew_ps = 80

# every clock of each mode
[clock_tree.clocks]
func = ["core_clk", "reg_clk"]
shift = ["scan_clk"]

# offsets as flow/skew_schedule_gbx16.tcl plans them
[skew_schedule]
mode = "func"
reference_clock = "core_clk"
corners = ["SS", "FF"]
tolerance_ps = 20
offset_limit_ps = 150

[cells]
hold_buffer_area_pct = 3.0
slvt_instances_pct = 25.0

[floorplan]
aspect = 1.6
aspect_tolerance = 0.01

# The outline was sized at 54% for the netlist of this design's RTL freeze
# (DIE_AREA and CORE_AREA of flow/config_gbx16.mk), so the starting
# utilization is held to it.
[utilization]
start_pct = 54.0
start_tolerance_pct = 1.5
