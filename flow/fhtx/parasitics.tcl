# The partition's wire estimates, with the top's clock wires estimated on the layer that the
# global router gives them (FHTX_CLOCK_WIRE_LAYER, the lowest of the clock's routing layers)
source flow/common/parasitics.tcl
set_wire_rc -clock -layer $::env(FHTX_CLOCK_WIRE_LAYER)
