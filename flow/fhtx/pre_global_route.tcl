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
