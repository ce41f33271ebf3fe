# The SRAMs leave the tree builder's view, because it gives them a macro tree of their own that is
# clocked apart from the registers. post_cts.tcl hangs them on the register tree.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}
puts "pre_cts: [llength $::sram_clocks] SRAM clock pins set aside"
