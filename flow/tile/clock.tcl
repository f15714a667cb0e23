# dot_tile clock tree: a leaf buffer a column for both of its rows, fed by a balanced trunk

# Both PEs of a column hang on one leaf buffer at their shared edge, so the
# north and south rows of a column see the same clock up to the last wire.
# The trunk halves the columns at every level, and four buffers lie between
# the clock pin and every leaf.

proc location_um {inst} {
  set box [$inst getBBox]
  set scale [dbu]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $scale}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $scale}]]
}

# Moves the loads in pins behind a new buffer at x y. The resizer appends a
# number to the names it is given, so the buffer and its net are renamed
# afterwards. The net must not share the buffer's name, or a SPEF reader
# takes its nodes (name:index) for pins of the buffer.
proc add_clock_buffer {name pins x y {cell ""}} {
  global clock_buffer
  if {$cell eq ""} {
    set cell $clock_buffer
  }
  set arguments [list -load_pins $pins -buffer_cell $cell -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  if {[llength $pins] > 1} {
    lappend arguments -net [get_nets -of_objects [lindex $pins 0]]
  }
  set buffer [insert_buffer {*}$arguments]
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name $buffer]]
  set output [get_pins -of_objects $buffer -filter "direction==output"]
  set db_net [$block findNet [get_full_name [get_nets -of_objects $output]]]
  $db_net rename ${name}_net
  $db_net setSigType CLOCK
  $inst rename $name
  return [get_pins -of_objects $buffer -filter "direction==input"]
}

# Builds the trunk above a list of {x pin} entries, ordered by x
proc add_trunk {entries level index y} {
  if {[llength $entries] <= 4} {
    set xs [lmap entry $entries {lindex $entry 0}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set pins [lmap entry $entries {lindex $entry 1}]
    return [list [list $x [add_clock_buffer clock_trunk_${level}_$index $pins $x $y]]]
  }
  set half [expr {([llength $entries] + 1) / 2}]
  set lower [add_trunk [lrange $entries 0 [expr {$half - 1}]] [expr {$level + 1}] [expr {2 * $index}] $y]
  set upper [add_trunk [lrange $entries $half end] [expr {$level + 1}] [expr {2 * $index + 1}] $y]
  set branches [concat $lower $upper]
  set x [expr {([lindex $lower 0 0] + [lindex $upper 0 0]) / 2}]
  set pins [lmap entry $branches {lindex $entry 1}]
  return [list [list $x [add_clock_buffer clock_trunk_${level}_$index $pins $x $y]]]
}

proc build_clock_tree {} {
  global clock_delay_cells
  set columns [tile_columns]
  lassign [core_box] core_lx core_ly core_ux core_uy
  set middle [expr {($core_ly + $core_uy) / 2}]

  # loads by column, clock gates apart
  set gates {}
  set flops {}
  foreach pin [get_pins -of_objects [get_nets clk] -filter "direction==input"] {
    set name [get_full_name $pin]
    if {![regexp {^g_row\[\d+\]\.g_col\[(\d+)\]\.} $name -> column]} {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      lassign [location_um $inst] x y
      set column [expr {min($columns - 1, max(0, int(($x - $core_lx) / ($core_ux - $core_lx) * $columns)))}]
    }
    if {[get_property $pin is_register_clock]} {
      dict lappend flops $column $pin
    } else {
      dict lappend gates $column $pin
    }
  }

  # column leaves
  # Flops without a gate get a short chain of buffers that stands in for
  # the gate and the buffer below it, so they are clocked with the rest.
  set leaves {}
  for {set column 0} {$column < $columns} {incr column} {
    lassign [slice_x $column] lower upper
    set x [expr {($lower + $upper) / 2}]
    set branch [dict get $flops $column]
    set stage 0
    foreach cell $clock_delay_cells {
      set branch [add_clock_buffer clock_delay_${column}_$stage $branch $x $middle $cell]
      incr stage
    }
    set loads [concat [dict get $gates $column] $branch]
    lappend leaves [list $x [add_clock_buffer clock_leaf_$column $loads $x $middle]]
  }

  # trunk and root
  set top [add_trunk $leaves 1 0 $middle]
  set pin_box [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
  set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / [dbu]}]
  add_clock_buffer clock_root [list [lindex $top 0 1]] [expr {$core_lx + 1.0}] $pin_y
  utl::info FLW 70 "clock trunk and leaves of [llength [get_cells clock_*]] buffers, $columns column leaves"
}

# Gated nets by their database names, which keep the netlist's escapes
proc gated_clock_nets {} {
  set names {}
  foreach pin [get_pins -hierarchical */GCLK] {
    lappend names [string map [list {[} {\[} {]} {\]}] [get_full_name [get_nets -of_objects $pin]]]
  }
  return $names
}

# Register clock arrivals at SS and FF: insertion, skew, spread about the
# mean, and row 1 against row 0 for the registers of the column hop
proc report_clock_tree {file} {
  set latencies [dict get [::clock_arrival::latencies] clk]
  set stream [open $file w]
  puts $stream [format "%-6s %7s %9s %9s %9s %9s %11s %11s" corner sinks min_ps mean_ps max_ps skew_ps from_mean row_pair]
  foreach corner {ss ff} {
    set times {}
    dict for {pin corners} $latencies {
      dict set times [get_full_name $pin] [expr {1e12 * [dict get $corners $corner]}]
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set spread [expr {max($latest - $mean, $mean - $earliest)}]
    set pair 0.0
    set pair_name ""
    dict for {name time} $times {
      if {![regexp {^g_row\[0\]\.g_col\[(\d+)\]\.u_pe\.(b_data\[\d+\]|b_valid|drain\[\d+\])/CLK$} $name -> column register]} {
        continue
      }
      set partner "g_row\[1\].g_col\[$column\].u_pe.$register/CLK"
      if {[dict exists $times $partner] && abs([dict get $times $partner] - $time) > abs($pair)} {
        set pair [expr {[dict get $times $partner] - $time}]
        set pair_name "column $column $register"
      }
    }
    puts $stream [format "%-6s %7d %9.1f %9.1f %9.1f %9.1f %11.1f %+11.1f" \
      $corner [llength $values] $earliest $mean $latest [expr {$latest - $earliest}] $spread $pair]
    lappend notes "$corner worst row pair: $pair_name"
  }
  puts $stream ""
  puts $stream [join $notes "\n"]
  close $stream
}

# The gates drive 8 to 32 flops each, and the tree builder buffers them. It
# reads -clk_nets as one plain string of names, so the list is joined.
proc buffer_gated_clocks {} {
  global gated_clock_buffers
  clock_tree_synthesis -clk_nets [join [gated_clock_nets] " "] -buf_list $gated_clock_buffers \
    -sink_clustering_enable
}
