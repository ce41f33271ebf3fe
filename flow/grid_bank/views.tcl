# one corner a session, because with several loaded every view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)
file mkdir $folder

set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# write_timing_model counts the clock port's driver into every arc, so the view's SDC has no drivers
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
set copy [open $folder/grid_bank_views.sdc w]
puts $copy [regsub -all -line {^set_driving_cell .*$} $constraints {}]
close $copy

# A routed partition has its tree, whose insertion delay the view must carry for the top to balance
# against. Its SPEF is read again after the constraints, since a load set later is timed wrongly
# until then.
if {[info exists ::env(VIEW_SPEF)]} {
  set ::clock_tree_built 1
  read_spef $::env(VIEW_SPEF)
  read_sdc $folder/grid_bank_views.sdc
  read_spef $::env(VIEW_SPEF)
} else {
  read_sdc $folder/grid_bank_views.sdc
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

write_timing_model -library_name grid_bank_$corner $folder/grid_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/grid_bank.lef
}
