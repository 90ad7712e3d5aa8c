source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves the chip grid's layers without values, which stops the
# power grid analysis. No signal routes there.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1.47030E-01

# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 and
# above, and M5 (19 ohm/um) is nearer what it gets.
set_wire_rc -clock -layer M5
