set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# scan inputs in func mode
if {$mode eq "func"} {
  set scan_data_pins {}
  foreach pin [all_registers -data_pins] {
    if {[get_name $pin] eq "SI"} {
      lappend scan_data_pins $pin
    }
  }
  if {[llength $scan_data_pins]} {
    # Beside its two SI checks that need SE high, the scan flop's view has an
    # SI hold check without a condition, which stays in force at SE = 0.
    # scan_en = 0 holds every SE pin low in func mode (make scan-enable-check),
    # so SI is never captured there, and the scan links get their hold from
    # shift mode.
    set_false_path -hold -to $scan_data_pins
  }
}
