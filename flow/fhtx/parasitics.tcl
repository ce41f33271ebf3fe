source flow/common/parasitics.tcl

# the top's clock wires on the lowest of its clock routing layers, where the global router puts them
set_wire_rc -clock -layer $::env(FHTX_CLOCK_WIRE_LAYER)
