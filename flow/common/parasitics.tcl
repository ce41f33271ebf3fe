source $::env(PLATFORM_DIR)/setRC.tcl

# clock wires on M5's values instead of the platform's 51 ohm/um, which brings the insertion
# delay within 5% of the extracted one
set_wire_rc -clock -layer M5
