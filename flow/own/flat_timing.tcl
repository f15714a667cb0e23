# Setup and hold of a level at one mode and corner, tile hops by pair when flat
set check_name "FLAT TIMING"
source [file join [file dirname [info script]] sta_session.tcl]
set mode [setting OWN_MODE]

# 5% OCV, early and late, whatever the SDC set. The SRAMs keep the wider
# derate that the top's SDC gives their cells.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set failures 0

# Worst slack from and to sets of register cells: {slack endpoint}, or an
# empty list when no path joins them.
proc worst {side from to} {
  set arguments [list -path_delay $side -group_path_count 1]
  if {[llength $from]} {
    lappend arguments -from $from
  }
  if {[llength $to]} {
    lappend arguments -to $to
  }
  set result {}
  foreach path_end [find_timing_paths {*}$arguments] {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {![llength $result] || $slack < [lindex $result 0]} {
      set result [list $slack [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $result
}

# In func mode every group must have paths, so an empty group fails there
# as a sign of a wrong netlist or grouping. Shift mode may leave one empty.
proc show {label from to} {
  global failures mode
  set line [format "%-34s" $label]
  set ends {}
  foreach side {max min} {
    set result [worst $side $from $to]
    if {![llength $result]} {
      append line [format " %12s" "no path"]
      if {$mode eq "func" && [llength $from] + [llength $to] > 0} {
        incr failures
      }
      continue
    }
    lassign $result slack endpoint
    append line [format " %9.1f ps" $slack]
    if {$slack < 0} {
      incr failures
      lappend ends "$side at $endpoint"
    }
  }
  puts $line
  foreach end $ends {
    puts "    $end"
  }
}

puts "design $design, mode $mode, corner $corner, [expr {$flat ? "flat with [llength $tiles] tiles" : "one level"}]"
puts [format "%-34s %12s %12s" paths setup hold]
show "all paths" {} {}

# tile pairs and feeders, from register cells grouped by name
if {$flat} {
  set top_registers {}
  set tile_registers {}
  set west_registers {}
  set north_registers {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![regexp {^(u_tile_\d+)/(.*)$} $name -> tile inner]} {
      lappend top_registers $cell
      continue
    }
    dict lappend tile_registers $tile $cell
    if {[regexp {^g_row\[\d+\]\.g_col\[0\]\.u_pe\.a_|^(reset_q|drain_shift_q)$} $inner]} {
      dict lappend west_registers $tile $cell
    }
    if {[regexp {^g_row\[0\]\.g_col\[\d+\]\.u_pe\.b_} $inner]} {
      dict lappend north_registers $tile $cell
    }
  }
  if {[llength $tiles] != 8 || [dict size $tile_registers] != 8 || ![llength $top_registers]} {
    fail_to_run "expected the top's registers and eight tiles of registers"
  }
  foreach upper [lrange $tiles 0 end-1] lower [lrange $tiles 1 end] {
    show "hop $upper -> $lower" [dict get $tile_registers $upper] [dict get $tile_registers $lower]
  }
  foreach tile $tiles {
    if {![dict exists $west_registers $tile]} {
      fail_to_run "no west register found in $tile"
    }
    show "top -> $tile west" $top_registers [dict get $west_registers $tile]
  }
  set first [lindex $tiles 0]
  set last [lindex $tiles end]
  if {![dict exists $north_registers $first]} {
    fail_to_run "no north register found in $first"
  }
  show "column feeder -> $first" $top_registers [dict get $north_registers $first]
  show "$last -> top" [dict get $tile_registers $last] $top_registers
}

if {$failures} {
  puts "FLAT TIMING FAIL: $failures negative slacks in $mode at $corner"
  exit 1
}
puts "FLAT TIMING PASS in $mode at $corner"
exit 0
