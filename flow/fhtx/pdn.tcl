# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
# the mesh is at half its first pitch, since at 21.6 um the drop passed 2%, and the landings
# keep theirs because each one's via stack takes tracks in the spine
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
# V6 at the default pitch breaks cut spacing. Three cuts a stack, since the seven that span a
# landing took the M3 tracks under it and left the router's shorts against the supply in the
# spine (runs 22 and 23)
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 3
add_pdn_connect -grid top -layers {M7 M8}
# the default V8 array breaks cut spacing on the wide straps
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partition grid
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name bank -macro -cells grid_bank -voltage_domains CORE -halo $halo
# V6 at the default pitch breaks cut spacing
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
