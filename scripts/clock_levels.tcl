set measure clocks
source [file join [file dirname [info script]] read_flat.tcl]
set skew_max $::env(SKEW_MAX_PS)
set sram_pattern $::env(MEASURE_SRAM)
set failed 0

# partition copy or top
set top $::env(MEASURE_TOP)
proc level_of { name banks } {
  foreach bank $banks {
    if { [string match $bank/* $name] } {
      return $bank
    }
  }
  return $::top
}

proc range_row { label arrivals } {
  if { [llength $arrivals] == 0 } {
    puts [format "  %-22s %7d" $label 0]
    return
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "  %-22s %7d %9.1f %9.1f %9.1f" $label [llength $arrivals] $low $high [expr { $high - $low }]]
}

# sinks of every level
set registers [dict create]
set srams [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set kind [expr { [string match $sram_pattern [get_property [get_cells -of_objects $pin] ref_name]] ? "srams" : "registers" }]
  dict lappend $kind [level_of $name $banks] $name
}
foreach level [concat $top $banks] {
  if { ![dict exists $registers $level] } {
    puts "FAIL clocks: no register in $level"
    exit 1
  }
}

# skew is read from the whole report, since report_clock_skew -clocks is broken in this OpenSTA
proc clock_skews { check } {
  with_output_to_variable text [list report_clock_skew -$check -digits 1]
  set skews [dict create]
  set clock ""
  foreach line [split $text "\n"] {
    if { [regexp {^Clock (\S+)} $line -> clock] } {
      set lines($clock) {}
    }
    if { $clock ne "" && [string trim $line] ne "" } {
      lappend lines($clock) $line
    }
    if { $clock ne "" && [regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> value] } {
      dict set skews $clock [list $value [join $lines($clock) "\n"]]
    }
  }
  return $skews
}
set setup_skews [clock_skews setup]
set hold_skews [clock_skews hold]

set clocked {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set rise [sta::time_sta_ui [$clock time rise]]
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set kind [expr { [string match $sram_pattern [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "register" }]
    set arrival [expr { [get_property $pin arrival_max_rise] - $rise }]
    dict lappend arrivals $kind,[level_of $name $banks] $arrival
    dict set clocked $name 1
  }

  puts ""
  puts "clock $clock_name, late arrival at the clock pins (ps)"
  puts [format "  %-22s %7s %9s %9s %9s" group sinks min max skew]
  set flat_registers {}
  set partition_registers {}
  set sram_pins {}
  foreach level [concat $top $banks] {
    set times [expr { [dict exists $arrivals register,$level] ? [dict get $arrivals register,$level] : {} }]
    range_row "$level registers" $times
    set flat_registers [concat $flat_registers $times]
    if { $level ne $top } {
      set partition_registers [concat $partition_registers $times]
    }
    if { [dict exists $arrivals sram,$level] } {
      set sram_pins [concat $sram_pins [dict get $arrivals sram,$level]]
    }
  }
  if { [llength $banks] } {
    range_row "partition registers" $partition_registers
  }
  range_row "all registers" $flat_registers
  range_row "SRAM clock pins" $sram_pins

  if { [llength $flat_registers] == 0 } {
    puts "FAIL clocks $clock_name: reaches no register"
    set failed 1
    continue
  }
  if { ![dict exists $arrivals register,$top] } {
    puts "FAIL clocks $clock_name: reaches no register of $top"
    set failed 1
  }

  if { ![dict exists $setup_skews $clock_name] || ![dict exists $hold_skews $clock_name] } {
    puts "FAIL clocks $clock_name: report_clock_skew gave no skew for it"
    set failed 1
    continue
  }

  lassign [dict get $setup_skews $clock_name] setup_skew setup_lines
  lassign [dict get $hold_skews $clock_name] hold_skew hold_lines
  puts "report_clock_skew -setup and -hold:"
  puts $setup_lines
  puts $hold_lines

  set low [tcl::mathfunc::min {*}$flat_registers]
  set high [tcl::mathfunc::max {*}$flat_registers]
  set skew [expr { $high - $low }]
  set verdict [expr { $skew <= $skew_max ? "PASS" : "FAIL" }]
  if { $verdict eq "FAIL" } {
    set failed 1
  }
  puts [format "%s clocks %s: skew %.1f ps among %d registers of every level, at most %s ps;\
    insertion delay %.1f ps; report_clock_skew %s setup, %s hold" \
    $verdict $clock_name $skew [llength $flat_registers] $skew_max $high $setup_skew $hold_skew]
}

# unclocked registers and SRAMs
foreach kind {registers srams} {
  dict for {level names} [set $kind] {
    set lost {}
    foreach name $names {
      if { ![dict exists $clocked $name] } {
        lappend lost $name
      }
    }
    if { [llength $lost] } {
      puts "FAIL clocks: [llength $lost] of [llength $names] $kind in $level get no clock, such as [lindex $lost 0]"
      set failed 1
    }
  }
}
exit $failed
