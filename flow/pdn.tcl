# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, rails to the chip grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at 2.7 um: a cell's rail runs at most 1.35 um to a strap, also in the
# SRAM pin channels, where the halos leave room for one pair at 5.4 um
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
# M8 at 10.8 um, three pairs across an SRAM, carries the macro row's current
# sideways to the M9 pins; it holds no signal wires
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro row: each SRAM draws about 9 mW (3 mW and its Liberty's own), through
# 44 M4 stripes a net that span its width. A grid of its own straps every
# stripe on M5 at 1.08 um, and adds M6 at 2.7 um and M7 at 5.4 um over the
# macro, which reach the core's M8. The macro grid has no M8 of its own: the
# core's M8 runs on over the row to the M9 pins, where a macro's M8 pieces,
# cut to its outline, met no M9 strap of their net. The M5 straps keep 0.3 um
# clear of the signal pin column, which is the west edge of an R0 macro and
# the east edge of a mirrored one, so each orientation has its own offset.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
foreach {grid orient offset} {sram_west R0 0.45 sram_east MY 0.2} {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells fakeregfile_128x64 -orient $orient \
    -halo [list $halo $halo $halo $halo]
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset $offset
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.35
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.35
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
}
