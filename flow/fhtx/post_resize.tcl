# Long nets get repeaters by length as well, so that a wide fanout is buffered as a tree by
# location. The section store's write data, one BUFx10 to 64 entries over 47 fF, met the slew limit
# on placement estimates and reached 775 ps against 320 once routed (run 11).
repair_design -max_wire_length $::env(FHTX_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -verbose
