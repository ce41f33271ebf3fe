source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set failures {}

# constraints and their objects
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set unmatched [sta::redirect_string_end]
puts $unmatched
if {[regexp {WARNING STA} $unmatched]} {
  lappend failures "the SDC names objects that do not exist"
}

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# timing setup checks
sta::redirect_string_begin
check_setup -verbose
set setup [sta::redirect_string_end]
puts $setup
if {[regexp {Warning} $setup]} {
  lappend failures "check_setup reports unconstrained logic"
}

# legal placement, macros included
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# supply connections
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  lappend failures "[llength $floating] supply pins off the grid, [lrange $floating 0 4]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# four balanced scan chains
proc scan_targets {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_targets [$output getNet]]
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set stitched 0
set lengths {}
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set length 0
  set targets [scan_targets [$port getNet]]
  while {[llength $targets] == 1 && ![string match scan_out* [lindex $targets 0]]} {
    incr length
    set targets [scan_targets [[[lindex $targets 0] findITerm QN] getNet]]
  }
  if {$targets ne [list "scan_out\[$chain\]"]} {
    lappend failures "scan chain $chain ends after $length flops at [lmap target $targets {expr {[string match scan_out* $target] ? $target : [$target getName]}}]"
  }
  lappend lengths $length
  incr stitched $length
  incr chain
}
set flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
puts "scan chains: [llength $lengths] chains of $lengths flops, $flops scan flops"
if {$stitched != $flops || [llength $lengths] != 4 || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend failures "scan chains of $lengths flops hold $stitched of $flops scan flops, four balanced chains are planned"
}

# slack at SS after placement
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded

if {[llength $failures]} {
  puts "grid_bank checks failed:"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "grid_bank checks passed"
