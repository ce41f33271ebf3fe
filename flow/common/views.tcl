# one corner a session, because with several loaded every view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
file mkdir $folder

set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
# macro views
set macro_libraries [expr { [info exists ::env(VIEW_LIBS)] ? $::env(VIEW_LIBS) : $::env(ADDITIONAL_LIBS) }]
foreach library [concat $::env($libraries) $macro_libraries] {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

# the view's SDC has no driving cells, which write_timing_model would count into every arc
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
set copy [open $folder/${design}_views.sdc w]
puts $copy [regsub -all -line {^set_driving_cell .*$} $constraints {}]
close $copy
file copy -force $::env(VIEW_SHIFT_SDC) $folder/${design}_shift.sdc

# a routed partition's SPEF is read again after the constraints, since a load they set is
# timed wrongly until then
if {[info exists ::env(VIEW_SPEF)]} {
  set ::clock_tree_built 1
  read_spef $::env(VIEW_SPEF)
  read_sdc $folder/${design}_views.sdc
  read_spef $::env(VIEW_SPEF)
} else {
  read_sdc $folder/${design}_views.sdc
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib

# input transition limits added by hand, since write_timing_model leaves them out
if {[info exists ::env(VIEW_INPUT_MAX_TRANSITION)]} {
  set view $folder/${design}_$corner.lib
  set source [open $view]
  set text [read $source]
  close $source
  set limited [regsub -all {(pin\("[^"]+"\) \{\n +direction : input;\n)(?! +clock : true;)} $text \
    "\\1      max_transition : $::env(VIEW_INPUT_MAX_TRANSITION);\n"]
  set copy [open $view w]
  puts -nonewline $copy $limited
  close $copy
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef

  # each layer's obstruction is cut to the L, since the bloated one covers the notch left to
  # the MAC
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { ![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
      set notch_x [ord::dbu_to_microns [$box xMin]]
      set notch_y [ord::dbu_to_microns [$box yMin]]
      set die_w [ord::dbu_to_microns [$die xMax]]
      set die_h [ord::dbu_to_microns [$die yMax]]
      set source [open $folder/$design.lef]
      set text [read $source]
      close $source
      set whole [format {RECT  0 0 %s %s ;} [string trimright [format %.6f $die_w] 0] [string trimright [format %.6f $die_h] 0]]
      set count [regsub -all [string map {. \\.} $whole] $text \
        "RECT  0 0 $notch_x $die_h ;\n     RECT  $notch_x 0 $die_w $notch_y ;" text]
      if { $count == 0 } {
        error "views: no obstruction of the whole die ($whole) to cut to the L in $folder/$design.lef"
      }
      set copy [open $folder/$design.lef w]
      puts -nonewline $copy $text
      close $copy
      puts "views: $count obstructions cut to the L, notch from x $notch_x um and y $notch_y um"
    }
  }
}
