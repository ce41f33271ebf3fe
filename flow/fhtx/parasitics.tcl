source flow/common/parasitics.tcl

# top clock wires
set_wire_rc -clock -layer $::env(FHTX_CLOCK_WIRE_LAYER)
