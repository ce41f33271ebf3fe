# threshold swaps on the whole route's own extraction, for the ECO stage's session: no
# parasitics are estimated here, so every net keeps its extracted values. The swaps are written
# as lines 'instance old-master new-master'; a change that is not a swap between flavours of one
# cell is left out.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_VT_ODB)] 5_1_grt.sdc
read_sdc $::env(FHTX_SDC_PATH)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_VT_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells */HB*]
source flow/fhtx/clock_balance.tcl
set clock_cells [::clock_tree_cells]
set_dont_touch $clock_cells
# the timer takes BUFx4 for a faster flavour of the delay cell HB4xp67 (run 24b's trial)
set_dont_touch [get_cells -quiet -filter "ref_name =~ HB*"]
puts "eco_vt: before"
::balance_report [::balance_groups [::balance_view_insertion $::env(FHTX_BANK_SLOW_LIB)]] \
  "on the whole route's extraction"
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# without an incremental route open, the router's callback on swapMaster crashed (addDirtyNet)
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp \
  -max_iterations $::env(FHTX_ECO_MOVES)

set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    error "eco_vt: new instance $name"
  }
  set old [dict get $masters $name]
  set new [[$inst getMaster] getName]
  if { $old eq $new } {
    continue
  }
  if { [regsub {_(L|R|SL)$} $old {}] ne [regsub {_(L|R|SL)$} $new {}] } {
    puts "eco_vt: $name changed from $old to $new, not a threshold swap, left out"
    continue
  }
  lappend lines [list $name $old $new]
}
if { [llength [$block getInsts]] != [dict size $masters] } {
  error "eco_vt: instances removed"
}
set f [open $::env(ECO_VT_SWAPS) w]
foreach line $lines {
  puts $f $line
}
close $f
puts "eco_vt: after [llength $lines] flavour swaps"
report_worst_slack -max
report_worst_slack -min
report_tns
