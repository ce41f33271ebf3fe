# The tree's nets carry the clock builder's non-default rule (double spacing). In the spine the
# global router dropped it net by net to relieve congestion, and restarted its extra iterations
# after each batch (run 9: nine restarts, 4 to 31 nets each, with no end in sight), so every
# clock net is routed on the default rule from the start.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "pre_global_route: non-default rule taken off $cleared nets"

# the clock's routing layers, given again here since the floorplan's setting is stored with the
# database that the top's later steps start from
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "pre_global_route: clock nets on $::env(MIN_CLK_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
