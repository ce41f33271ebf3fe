proc gated_clock { net } {
  # clock gate above the net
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

# the clock's non-default rule comes off below the clock gates, and everywhere when
# FHTX_CLOCK_NDR is 0, because gated nets with double spacing overflowed M6 and M7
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

# clock layers again
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "pre_global_route: clock nets on $::env(MIN_CLK_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
