# Clock insertion, skew and slew of a level at one corner
set check_name "CLOCK REPORT"
source [file join [file dirname [info script]] sta_session.tcl]

set insertion_limit 595.0
set skew_limit 100.0
set tile_step_limit 15.0
set row_pair_limit 10.0
set port_window_limit 30.0

# Delays are nominal here. OCV has its own line in the hold budget and is
# applied by the flat timing run.
unset_timing_derate

set failures 0
proc judge {label value limit passed} {
  global failures
  set status [expr {$passed ? "ok" : "MISS"}]
  if {!$passed} {
    incr failures
  }
  puts [format "%-44s %12s %16s  %s" $label $value $limit $status]
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    fail_to_run "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# sinks: flops and SRAM clock pins, tile clock pins apart
set sinks {}
set tile_pins {}
set sram_count 0
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq $tile_master} {
    dict set tile_pins [get_full_name [get_cells -of_objects $pin]] [arrival $pin]
    continue
  }
  if {[string match fakeram* $cell]} {
    incr sram_count
  }
  dict set sinks [get_full_name $pin] [arrival $pin]
}
if {![dict size $sinks]} {
  fail_to_run "no register clock pin found"
}

set latest ""
set earliest ""
dict for {name time} $sinks {
  if {$latest eq "" || $time > [dict get $sinks $latest]} {
    set latest $name
  }
  if {$earliest eq "" || $time < [dict get $sinks $earliest]} {
    set earliest $name
  }
}
set maximum [dict get $sinks $latest]
set minimum [dict get $sinks $earliest]

puts "design $design, corner $corner, [expr {$flat ? "flat with [llength $tiles] tiles" : "one level"}]"
puts "sinks: [dict size $sinks] clock pins, $sram_count of them SRAM, [dict size $tile_pins] tile clock pins apart"
puts "latest  $latest"
puts "earliest $earliest"
puts ""
puts [format "%-44s %12s %16s" figure value limit]
judge "insertion delay, latest sink" [format "%.1f ps" $maximum] [format "<= %.0f ps" $insertion_limit] \
  [expr {$maximum <= $insertion_limit}]
puts [format "%-44s %12s" "insertion delay, earliest sink" [format "%.1f ps" $minimum]]
judge "skew across all sinks" [format "%.1f ps" [expr {$maximum - $minimum}]] [format "<= %.0f ps" $skew_limit] \
  [expr {$maximum - $minimum <= $skew_limit}]

# Port registers of this level against the mean arrival at its registers,
# as the port budgets count from it. At the top the tiles' own registers
# belong to the level below, and the SRAMs are macros, so both stay out.
# Ports held by case analysis (scan_en in functional mode) start no path.
proc level_register {name} {
  global tiles
  foreach tile $tiles {
    if {[string first "$tile/" $name] == 0} {
      return 0
    }
  }
  return 1
}

set level_sinks [dict filter $sinks script {name time} {
  expr {[level_register $name] && ![string match fakeram* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]}
}]
if {![dict size $level_sinks]} {
  fail_to_run "no register of the level found"
}
set level_mean [expr {[tcl::mathop::+ {*}[dict values $level_sinks]] / [dict size $level_sinks]}]
set port_cells [dict create]
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set port_times {}
set port_worst ""
dict for {name time} $level_sinks {
  set cell [get_full_name [get_cells -of_objects [get_pins $name]]]
  if {![dict exists $port_cells $cell]} {
    continue
  }
  set offset [expr {$time - $level_mean}]
  lappend port_times $offset
  if {$port_worst eq "" || abs($offset) > abs([lindex $port_worst 1])} {
    set port_worst [list $name $offset]
  }
}
if {![llength $port_times]} {
  fail_to_run "no port register found"
}
puts [format "%-44s %12s" "mean arrival over [dict size $level_sinks] level registers" [format "%.1f ps" $level_mean]]
judge "[llength $port_times] port registers against the mean" \
  [format "%+.1f ps" [lindex $port_worst 1]] [format "within %.0f ps" $port_window_limit] \
  [expr {abs([lindex $port_worst 1]) <= $port_window_limit}]
puts [format "  from %+.1f to %+.1f ps, worst at %s" [tcl::mathfunc::min {*}$port_times] \
  [tcl::mathfunc::max {*}$port_times] [lindex $port_worst 0]]

# tile clock entry: the pin itself for a tile macro, else the latest leaf
# load of the clock net inside the tile
set entries {}
if {$flat} {
  foreach tile $tiles {
    set time ""
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/clk]] {
      if {[string first "$tile/" [get_full_name $pin]] == 0 && [get_property $pin direction] eq "input"} {
        set load [arrival $pin]
        if {$time eq "" || $load > $time} {
          set time $load
        }
      }
    }
    if {$time eq ""} {
      fail_to_run "no clock load inside $tile"
    }
    dict set entries $tile $time
  }
} else {
  set entries $tile_pins
}
if {$design eq "dot_engine" && [dict size $entries] != 8} {
  fail_to_run "[dict size $entries] tile clock entries found, 8 expected"
}

# adjacent tiles, tile t+1 never later than tile t
set names [lsort -dictionary [dict keys $entries]]
foreach upper [lrange $names 0 end-1] lower [lrange $names 1 end] {
  set step [expr {[dict get $entries $lower] - [dict get $entries $upper]}]
  judge "clock entry $lower - $upper" [format "%+.1f ps" $step] \
    [format "-%.0f to 0 ps" $tile_step_limit] [expr {$step <= 0.0 && $step >= -$tile_step_limit}]
}

# Column hops inside a tile: each b_*, drain register of row 0 against the
# same register of row 1 in that column, worst pair a column.
set worst_pairs {}
dict for {name time} $sinks {
  if {![regexp {^(.*?)g_row\[0\]\.g_col\[(\d+)\]\.u_pe\.(b_data\[\d+\]|b_valid|drain\[\d+\])/CLK$} \
      $name -> prefix column register]} {
    continue
  }
  set partner "${prefix}g_row\[1\].g_col\[$column\].u_pe.$register/CLK"
  if {![dict exists $sinks $partner]} {
    continue
  }
  set difference [expr {[dict get $sinks $partner] - $time}]
  set key "${prefix}column $column"
  if {![dict exists $worst_pairs $key] || abs($difference) > abs([dict get $worst_pairs $key])} {
    dict set worst_pairs $key $difference
  }
}
if {$design eq "dot_tile" || $flat} {
  if {![dict size $worst_pairs]} {
    fail_to_run "no pair of row 0 and row 1 column registers found"
  }
  set worst_key ""
  set missed 0
  dict for {key difference} $worst_pairs {
    if {abs($difference) > $row_pair_limit} {
      incr missed
    }
    if {$worst_key eq "" || abs($difference) > abs([dict get $worst_pairs $worst_key])} {
      set worst_key $key
    }
  }
  judge "row 1 - row 0, worst of [dict size $worst_pairs] columns" \
    [format "%+.1f ps" [dict get $worst_pairs $worst_key]] [format "within %.0f ps" $row_pair_limit] \
    [expr {$missed == 0}]
  puts "  worst column: $worst_key, $missed columns over the limit"
}

# Clock-path max transition from the SDC: a set_max_transition with
# -clock_path, or one with neither -clock_path nor -data_path.
set slew_limit ""
foreach file $sdc_files {
  set stream [open $file]
  set text [string map {"\\\n" " "} [read $stream]]
  close $stream
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments]} {
      continue
    }
    if {[string match *-data_path* $arguments] && ![string match *-clock_path* $arguments]} {
      continue
    }
    if {![regexp {(?:^|\s)([0-9.]+)(?:\s|$)} $arguments -> value] || ![string is double -strict $value]} {
      fail_to_run "cannot read the limit in '$line'"
    }
    if {$slew_limit eq "" || $value < $slew_limit} {
      set slew_limit $value
    }
  }
}

# Clock tree pins, found by walking from the clock port through every cell
# that the clock enters until a register clock pin. A hierarchical pin
# leads to the net of that name inside the instance.
set tree_pins {}
set nets [get_nets -quiet clk]
set visited {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {$net eq "NULL"} {
    continue
  }
  set net_name [get_full_name $net]
  if {[dict exists $visited $net_name]} {
    continue
  }
  dict set visited $net_name 1
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin is_hierarchical]} {
      if {[get_property $pin direction] eq "input"} {
        lappend nets {*}[get_nets -quiet [get_full_name $pin]]
      }
      continue
    }
    lappend tree_pins $pin
    if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
      continue
    }
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
      lappend tree_pins $output
      lappend nets {*}[get_nets -quiet -of_objects $output]
    }
  }
}

set worst_slew 0.0
set worst_slew_pin ""
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
set tree_pins [llength $tree_pins]
if {$tree_pins == 0} {
  fail_to_run "no clock tree pin found"
}
if {$slew_limit eq ""} {
  puts [format "%-44s %12s %16s  %s" "slew, worst of $tree_pins tree pins" [format "%.1f ps" $worst_slew] \
    "none in the SDC" "not judged"]
} else {
  judge "slew, worst of $tree_pins tree pins" [format "%.1f ps" $worst_slew] [format "<= %.0f ps" $slew_limit] \
    [expr {$worst_slew <= $slew_limit}]
}
puts "  at $worst_slew_pin"

if {$failures} {
  puts "CLOCK REPORT FAIL: $failures figures missed at $corner"
  exit 1
}
puts "CLOCK REPORT PASS at $corner"
exit 0
