source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves the chip grid's layers without values, which stops the
# power grid analysis. No signal routes there.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1.47030E-01
