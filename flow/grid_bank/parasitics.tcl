source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's clock wire estimate is a mix of lower layers at 51 ohm/um, the tree's trunks run on M5
set_wire_rc -clock -layer M5
