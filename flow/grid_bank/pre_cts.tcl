# SRAM clock pins are set aside until post_cts.tcl, since the tree builder would give them a
# macro tree of their own
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}
puts "pre_cts: [llength $::sram_clocks] SRAM clock pins set aside"
