# deliberate bad input for the floorplan check: u_bank5 turned from MX back to R0, in place
if { [info exists ::env(FAULT_ODB)] } {
  set database $::env(FAULT_ODB)
} else {
  set database build/fhtx/results/asap7/fhtx/base/3_place.odb
}
read_db $database
set bank [[ord::get_db_block] findInst u_bank5]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus LOCKED
write_db $database
