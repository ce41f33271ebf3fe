# The tree's root nets carry the clock builder's non-default rule (double spacing). With the clock
# on M4 and up, the global router dropped it net by net to relieve the spine, and restarted its
# extra iterations after each batch (run 9: nine restarts, 4 to 31 nets each), so the rule was taken
# off every clock net. On M6 and M7 the trunk keeps it, unless FHTX_CLOCK_NDR is 0.
# Below a clock gate the rule comes off: run 15 kept it on 1,491 nets, most of them gated, and
# 3,353 of its global route's 3,375 overflow lay on M6 and M7 over the release unit, where 2,148
# clock net routes crossed 50 x 14 um.
proc gated_clock { net } {
  # a clock gate ahead of the net, through buffers
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return 0
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return 1
    }
    set input [$driver findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
}
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" && (!$::env(FHTX_CLOCK_NDR) || [gated_clock $net]) } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
set kept 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    incr kept
  }
}
puts "pre_global_route: non-default rule taken off $cleared nets, kept on $kept"

# the clock's routing layers, given again here since the floorplan's setting is stored with the
# database that the top's later steps start from
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "pre_global_route: clock nets on $::env(MIN_CLK_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
