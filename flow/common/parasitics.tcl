source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated with M5's values, not the platform's 51 ohm/um. The tree's insertion delay
# at SS then came within 5% of the routed and extracted one (253 against 241 ps).
set_wire_rc -clock -layer M5
