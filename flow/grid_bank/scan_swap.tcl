set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SI tied low for now
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie]
[$tie findITerm L] connect $tie_net

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_S?L$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# mux-D scan twins
foreach flop $flops {
  set name [$flop getName]
  set twin [$db findMaster [regsub {^DFFHQN} [[$flop getMaster] getName] SDFH]]
  set data [[$flop findITerm D] getNet]
  set clock [[$flop findITerm CLK] getNet]
  set output [[$flop findITerm QN] getNet]
  odb::dbInst_destroy $flop

  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
}

# no unscanned flops
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master] && ![regexp {^DFFASRHQN} $master]} {
    error "[$inst getName] ($master) has no scan twin"
  }
}
puts "scan_swap: [llength $flops] flip-flops swapped to SDFH"

# one tie per SI
set tie_cell [lindex [get_lib_cells */TIELOx1_ASAP7_75t_L] 0]
repair_tie_fanout -separation 0 [get_name [get_property $tie_cell library]]/TIELOx1_ASAP7_75t_L/L
