if { [info exists ::env(FAULT_ODB)] } {
  set database $::env(FAULT_ODB)
} else {
  set database build/fhtx/results/asap7/fhtx/base/3_place.odb
}
read_db $database
set bank [[ord::get_db_block] findInst u_bank5]
# u_bank5 flipped as a fault
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus LOCKED
write_db $database
