# the specification's targets that the project's own scripts measure, for
# release 1.4, with release 1.2's bound on hold buffers

[clock_tree]
corners = ["SS", "FF"]
insertion_delay_ps = 350
skew_ps = 80

# every clock of each mode
[clock_tree.clocks]
func = ["core_clk", "reg_clk"]
shift = ["scan_clk"]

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

# Release 1.4, like release 1.2, lays out a smaller netlist in the outline
# that was sized at RTL freeze, so its own starting utilization is recorded,
# and the outline is held to the frozen one (DIE_AREA and CORE_AREA of
# flow/config.mk).
[utilization]
start_pct = 54.0
start_tolerance_pct = 1.5
outline_frozen_at = "the RTL freeze"
