# all inputs present
set banks $::env(MEASURE_BANKS)
set inputs [concat $::env(MEASURE_LIBERTY) $::env(MEASURE_NETLISTS) $::env(MEASURE_SDC) $::env(MEASURE_TOP_SPEF)]
if { [llength $banks] } {
  lappend inputs $::env(MEASURE_BANK_SPEF) $::env(MEASURE_BANK_SDC)
}
foreach path $inputs {
  if { ![file readable $path] } {
    puts "FAIL $measure: missing input $path"
    exit 1
  }
}

# the kit's libraries warn about every tie cell's output timing group
suppress_msg 1212
foreach library $::env(MEASURE_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(MEASURE_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(MEASURE_TOP)

# partition netlists and SPEF
foreach bank $banks {
  if { [get_cells -quiet $bank] eq "" || [get_cells -quiet $bank/*] eq "" } {
    puts "FAIL $measure: $bank is not a linked partition in $::env(MEASURE_TOP)"
    exit 1
  }
}
read_spef $::env(MEASURE_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(MEASURE_BANK_SPEF)
}

set ::clock_tree_built 1
foreach constraints $::env(MEASURE_SDC) {
  read_sdc $constraints
}
set_propagated_clock [all_clocks]

# derates on library cells hold for those cells wherever they sit, so the partition's own apply flat too
if { [llength $banks] } {
  set file [open $::env(MEASURE_BANK_SDC)]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*set_timing_derate\s.*\[get_lib_cells\s} $line] } {
      puts "partition derate: [string trim $line]"
      eval $line
    }
  }
  close $file
}

# loaded drivers
proc loaded { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if { $net in {"" NULL} } {
    return 0
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if { [get_property $other direction] eq "input" || [get_property $other is_hierarchical] } {
      return 1
    }
  }
  foreach port [get_ports -quiet [get_full_name $net]] {
    if { [get_property $port direction] eq "output" } {
      return 1
    }
  }
  return 0
}

# parse the annotation report
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set expected(unannotated) -1
set expected(partial) -1
set listed(unannotated) {}
set listed(partial) {}
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) unannotated drivers} $line -> count] } {
    set section unannotated
    set expected($section) $count
  } elseif { [regexp {^Found (\d+) partially unannotated drivers} $line -> count] } {
    set section partial
    set expected($section) $count
  } elseif { $section ne "" && [regexp {^ (\S+)$} $line -> name] } {
    lappend listed($section) $name
  } elseif { [string trim $line] ne "" && ![regexp {^  \S} $line] } {
    set section ""
  }
}
if { $expected(unannotated) != [llength $listed(unannotated)] || $expected(partial) != [llength $listed(partial)] } {
  puts "FAIL $measure: parasitic annotation report not understood"
  exit 1
}
set missing {}
set unloaded 0
foreach name $listed(unannotated) {
  if { [loaded $name] } {
    lappend missing $name
  } else {
    incr unloaded
  }
}
set partial [llength $listed(partial)]
puts "parasitics: top [file tail $::env(MEASURE_TOP_SPEF)], [llength $banks] partition copies;\
  $unloaded unannotated drivers without a load, [llength $missing] with loads, $partial partly annotated"
if { [llength $missing] || $partial } {
  puts "FAIL $measure: [llength $missing] loaded drivers have no parasitics and $partial have some,\
    such as [join [lrange [concat $missing $listed(partial)] 0 4] ", "]"
  exit 1
}
