# long nets get repeaters by length as well, because a wide fanout that met the slew limit on
# placement estimates broke it once routed
repair_design -max_wire_length $::env(FHTX_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -verbose
