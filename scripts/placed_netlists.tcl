read_db $::env(ODB)
set block [ord::get_db_block]

# taps, fillers and decaps carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# The RTL ties scan_out low and the layout drives it from the chains, so the
# equivalence check gets a copy in which scan_out is an inner net.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != 16} {
  error "expected 16 scan_out ports, found $removed"
}
write_verilog -remove_cells $physical $::env(NETLIST_WITHOUT_SCAN_OUT)
