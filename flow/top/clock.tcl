# dot_engine clock tree: a fast branch to the tiles' clock pins and a
# delayed, balanced branch to each band of the top's own registers

# Each tile carries its own tree, about 224 ps at SS from its clock pin to
# its flops, so its pin must see the clock that much earlier than the top's
# flops. From a root buffer beside the south-west clk pin the clock takes
# four branches:
#  - the tile branch: a trunk of repeaters up the west band, then a binary
#    tree with a leaf buffer beside each tile's clock pin;
#  - a register branch for each band around the tile stack (south, west and
#    north): repeaters from the root to the band's middle, then a tree over
#    the band's flops and clock gates, behind delay buffers that set the
#    band's flops level with the tiles' flops.
# The SRAMs' clock pins are taken off the net for the tree builder, which
# would clock them on a macro tree of their own, and each is hung on the
# register tree afterwards, beside the leaf buffer nearest to it.

# A clock buffer at a point moved out of any macro, which the legalizer
# could not reach. The move stays on the die, since a macro near its edge
# would otherwise push the buffer past it.
proc top_buffer {name pins x y cell} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {$value / double($dbu)}
  }] die_x0 die_y0 die_x1 die_y1
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu) - 1.0}]
    set right [expr {[$box xMax] / double($dbu) + 1.0}]
    set bottom [expr {[$box yMin] / double($dbu) - 1.0}]
    set top [expr {[$box yMax] / double($dbu) + 1.0}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves {}
      foreach move [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
          [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]] {
        lassign $move - move_x move_y
        if {$move_x >= $die_x0 && $move_x <= $die_x1 && $move_y >= $die_y0 && $move_y <= $die_y1} {
          lappend moves $move
        }
      }
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [add_clock_buffer $name $pins $x $y $cell]
}

# the tile's own insertion delay by corner, from its final tree report
proc tile_tree_latency {report} {
  if {![file exists $report]} {
    utl::error FLW 90 "no tile tree report $report"
  }
  set latency {}
  foreach line [split [read [open $report]] "\n"] {
    if {[regexp {^(ss|ff)\s+\d+\s+[-\d.]+\s+([-\d.]+)\s} $line -> corner mean]} {
      dict set latency $corner $mean
    }
  }
  foreach corner {ss ff} {
    if {![dict exists $latency $corner]} {
      utl::error FLW 91 "no $corner mean in $report"
    }
  }
  return $latency
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# clock sinks on the clk net by kind: tile pins, SRAM pins, the rest
proc clock_sinks {} {
  set sinks [dict create tile {} sram {} register {}]
  foreach iterm [[[ord::get_db_block] findNet clk] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "dot_tile"} {
      dict lappend sinks tile $iterm
    } elseif {[$master isBlock]} {
      dict lappend sinks sram $iterm
    } else {
      dict lappend sinks register $iterm
    }
  }
  return $sinks
}

# Arrivals by corner of one set of pins: min, mean and max in ps
proc arrival_summary {latencies names} {
  set summary {}
  foreach corner {ss ff} {
    set values {}
    foreach name $names {
      if {![dict exists $latencies $name]} {
        utl::error FLW 92 "no clock arrival at $name"
      }
      lappend values [expr {1e12 * [dict get $latencies $name $corner]}]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set summary $corner [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  return $summary
}

# Clock arrivals at every register clock pin, by full name
proc clock_latencies {} {
  set found [dict get [::clock_arrival::latencies] clk]
  set latencies {}
  dict for {pin corners} $found {
    dict set latencies [get_full_name $pin] $corners
  }
  return $latencies
}

# Means and medians: each node splits its sinks in four by the medians of
# their longer and then their shorter spread, and a buffer at the centre of
# its children drives them. Every leaf sits at the same depth. The last node
# drives its gates itself and its flops through a leaf buffer, which can
# then be delayed to match the gated branches. Returns {x y input_pin}.
proc add_register_node {entries depth index {prefix clock_}} {
  global clock_buffer top_leaf_buffer top_node_buffers
  if {$depth == 0} {
    set flops {}
    set gates {}
    foreach entry $entries {
      if {[get_property [lindex $entry 2] is_register_clock]} {
        lappend flops $entry
      } else {
        lappend gates $entry
      }
    }
    set pins [lmap entry $gates {lindex $entry 2}]
    if {[llength $flops]} {
      lassign [centre_of $flops] x y
      lappend pins [top_buffer ${prefix}leaf_flops_$index [lmap entry $flops {lindex $entry 2}] \
        $x $y $top_leaf_buffer]
    }
    lassign [centre_of $entries] x y
    set input [top_buffer ${prefix}node_0_$index $pins $x $y [lindex $top_node_buffers 0]]
    return [list $x $y $input]
  }
  set children {}
  set part 0
  foreach half [split_by_median $entries] {
    foreach quarter [split_by_median $half] {
      if {[llength $quarter]} {
        lappend children [add_register_node $quarter [expr {$depth - 1}] [expr {4 * $index + $part}] $prefix]
      }
      incr part
    }
  }
  lassign [centre_of $children] x y
  set cell [lindex $top_node_buffers [expr {min($depth, [llength $top_node_buffers] - 1)}]]
  set pins {}
  foreach child $children {
    lassign $child child_x child_y pin
    lappend pins [add_repeaters $pin $x $y $child_x $child_y $cell]
  }
  set input [top_buffer ${prefix}node_${depth}_$index $pins $x $y $cell]
  return [list $x $y $input]
}

# Repeaters on a branch longer than the repeater pitch, from the child back
# towards its parent; returns the pin that the parent drives.
proc add_repeaters {pin x y child_x child_y cell} {
  global top_repeater_pitch
  set length [expr {abs($child_x - $x) + abs($child_y - $y)}]
  set count [expr {int($length / $top_repeater_pitch)}]
  for {set step $count} {$step > 0} {incr step -1} {
    set fraction [expr {double($step) / ($count + 1)}]
    set pin [top_buffer clock_repeater_$::clock_repeaters [list $pin] \
      [expr {$x + ($child_x - $x) * $fraction}] [expr {$y + ($child_y - $y) * $fraction}] $cell]
    incr ::clock_repeaters
  }
  return $pin
}
set clock_repeaters 0

# Each clock gate goes to the middle of the registers that it clocks, so
# that its own branch stays short, since the placer puts it by its enable
# logic. The gate from synthesis (x1) drives a long branch slowly, so it is
# also sized up.
proc place_gates_by_loads {} {
  global top_gate_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $top_gate_cell]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set points {}
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [iterm_centre $iterm]
      }
    }
    if {![llength $points]} {
      continue
    }
    lassign [centre_of $points] x y
    $inst swapMaster $master
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    incr moved
  }
  detailed_placement
  utl::info FLW 97 "$moved clock gates moved to their registers"
}

proc centre_of {entries} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc split_by_median {entries} {
  if {[llength $entries] < 2} {
    return [list $entries {}]
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_spread >= $y_spread ? 0 : 1}]
  set sorted [lsort -real -index $axis $entries]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# registers that a leaf buffer clocks, through gates and their buffers
proc leaf_registers {inst} {
  set registers {}
  set nets [list [[$inst getFirstOutput] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match ICG* $master] || [string match BUF* $master]} {
        set output [$load getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers "[$load getName]/CLK"
      }
    }
  }
  return $registers
}

# Leaves whose registers see the clock early get delay buffers at their
# input, as many whole steps as fit in the gap at SS to the leaf of their
# band at top_trim_quantile. At 1.0 that is the band's latest leaf, so every
# leaf is trimmed toward it.
set clock_trims 0
proc trim_leaves {} {
  global top_delay_buffer top_trim_step top_trim_quantile
  set block [ord::get_db_block]
  set latencies [clock_latencies]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clock_*leaf_flops_* [$inst getName]]} {
      continue
    }
    set values {}
    foreach name [leaf_registers $inst] {
      set name [string map {\\ {}} $name]
      if {[dict exists $latencies $name]} {
        lappend values [expr {1e12 * [dict get $latencies $name ss]}]
      }
    }
    if {[llength $values]} {
      lappend leaves [list $inst [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
  set latest [dict create]
  set leaves [lmap leaf $leaves {concat $leaf [list [branch_of [lindex $leaf 0]]]}]
  foreach band {south west north} {
    set means [lsort -real [lmap leaf $leaves {
      expr {[lindex $leaf 2] eq $band ? [lindex $leaf 1] : [continue]}
    }]]
    if {[llength $means]} {
      dict set latest $band [lindex $means [expr {int($top_trim_quantile * ([llength $means] - 1))}]]
      utl::info FLW 99 [format "%s band: %d leaves from %.1f to %.1f ps, trimmed to %.1f" $band \
        [llength $means] [lindex $means 0] [lindex $means end] [dict get $latest $band]]
    }
  }
  # A gated leaf is trimmed ahead of its gate, and the trims then delay the
  # copy of the leaf beside its far registers too, which hangs on the same
  # gate. Such a copy gets only the trims that it lacks beyond the gate's.
  # Counted twice, they put u_scale_tables.g_table[0].g_beat[1].beat_q[54]
  # 75 ps behind its leaf in the build of aaea261, at 605.9 ps at SS.
  set gate_trims [dict create]
  foreach leaf $leaves {
    lassign $leaf inst mean band
    if {[dict exists $::leaf_gates [$inst getName]]} {
      dict set gate_trims [$inst getName] \
        [expr {max(0, int(([dict get $latest $band] - $mean) / $top_trim_step))}]
    }
  }
  set added 0
  foreach leaf $leaves {
    lassign $leaf inst mean band
    lassign [inst_centre $inst] x y
    set count [expr {max(0, int(([dict get $latest $band] - $mean) / $top_trim_step))}]
    set pin [sta_pin [input_iterm $inst]]
    if {[dict exists $::leaf_gates [$inst getName]]} {
      set pin [sta_pin [[dict get $::leaf_gates [$inst getName]] findITerm CLK]]
    } elseif {[regexp {^(.*)_far$} [$inst getName] -> base] && [dict exists $gate_trims $base]} {
      set count [expr {max(0, $count - [dict get $gate_trims $base])}]
    }
    for {set stage 0} {$stage < $count} {incr stage} {
      while {[$block findInst clock_trim_$::clock_trims] ne "NULL"} {
        incr ::clock_trims
      }
      set pin [top_buffer clock_trim_$::clock_trims [list $pin] $x $y $top_delay_buffer]
      incr added
    }
  }
  utl::info FLW 96 "$added trim buffers in front of [llength $leaves] leaves"
}

# Each gate gets leaves of its own over its registers, as the main tree
# has. A gate with more registers than one leaf takes is copied onto each
# leaf's node, just above the leaf buffer, and the copies join the tree over
# the gates as gates of their own. The gate then sees the clock a leaf buffer
# ahead of its registers rather than a whole tree ahead, which its enable
# needs: out_ready reaches the output interface's gates late in the cycle.
# The leaf buffers stay, since a gate is too weak for a leaf's wire.
proc buffer_top_gated_clocks {} {
  global top_gated_leaf_size top_leaf_buffer
  set block [ord::get_db_block]
  set gates [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
  set serial 0
  set copied 0
  set copies {}
  foreach inst $gates {
    set entries {}
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend entries [concat [iterm_centre $iterm] [list [sta_pin $iterm]]]
      }
    }
    set depth [tree_depth [llength $entries] $top_gated_leaf_size]
    if {$depth > 0} {
      set leaves [add_register_leaves $entries $depth 0 clock_gate${serial}_]
      lappend copies {*}[copy_gate_to_leaves $inst $leaves]
      incr copied
    } else {
      lassign [centre_of $entries] x y
      top_buffer clock_gate${serial}_leaf_flops_0 [lmap entry $entries {lindex $entry 2}] $x $y \
        $top_leaf_buffer
    }
    incr serial
  }
  utl::info FLW 98 "$serial gated trees built, $copied gates copied onto their leaves, [llength $copies] copies"
  return $copies
}

# The leaves of a register tree without the nodes above them
proc add_register_leaves {entries depth index prefix} {
  if {$depth == 0} {
    return [list [add_register_node $entries 0 $index $prefix]]
  }
  set leaves {}
  set part 0
  foreach half [split_by_median $entries] {
    foreach quarter [split_by_median $half] {
      if {[llength $quarter]} {
        lappend leaves {*}[add_register_leaves $quarter [expr {$depth - 1}] \
          [expr {4 * $index + $part}] $prefix]
      }
      incr part
    }
  }
  return $leaves
}

# band of the register branch that drives a clock cell
proc branch_of {inst} {
  while {![regexp {^clock_(south|west|north)_root$} [$inst getName] -> band]} {
    set input [input_iterm $inst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 104 "[$inst getName] hangs on no register branch"
    }
    set inst $driver
  }
  return $band
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# gate copies, by the name of the leaf buffer that each drives
set leaf_gates [dict create]

# Each leaf's node gives way to a copy of the gate, the first to the gate
# itself, and every copy takes the gate's clock, so that the tree over the
# gates reaches the copies directly. Returns the copies' clock pins.
proc copy_gate_to_leaves {gate leaves} {
  set block [ord::get_db_block]
  set clock_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm ENA] getNet]
  set test_net [[$gate findITerm SE] getNet]
  set gated_net [[$gate findITerm GCLK] getNet]
  set nodes [lmap leaf $leaves {
    set node [[sta::sta_to_db_pin [lindex $leaf 2]] getInst]
    list [$node getName] $node
  }]
  [$gate findITerm GCLK] disconnect
  set clock_pins {}
  set copy ""
  foreach entry [lsort -dictionary -index 0 $nodes] {
    lassign $entry name node
    set output_net [[$node getFirstOutput] getNet]
    set location [$node getLocation]
    odb::dbInst_destroy $node
    if {$copy eq ""} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [string map {node_0 leaf_gate} $name]]
      [$copy findITerm ENA] connect $enable_net
      [$copy findITerm SE] connect $test_net
      [$copy findITerm CLK] connect $clock_net
      lappend clock_pins [$copy findITerm CLK]
    }
    [$copy findITerm GCLK] connect $output_net
    $copy setLocation {*}$location
    $copy setPlacementStatus PLACED
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set ::leaf_gates [[$iterm getInst] getName] $copy
      }
    }
  }
  if {[llength [$gated_net getITerms]] == 0} {
    odb::dbNet_destroy $gated_net
  }
  return $clock_pins
}

# A copy of a clock driver on the same inputs, beside the pins that it takes
# over
proc copy_driver_beside {driver iterms name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$copy getFirstOutput] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [centre_of [lmap iterm $iterms {iterm_centre $iterm}]] x y
  $copy setLocation [to_dbu $x] [to_dbu $y]
  $copy setPlacementStatus PLACED
  return $copy
}

# Registers far from their leaf buffer get a copy of it beside them, on the
# same input. One drain buffer leaf reached 96 um, and its far pins saw 85 ps
# of clock slew at SS after routing.
set top_leaf_reach 30.0
proc split_far_leaves {} {
  global top_leaf_reach
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clock_*leaf_flops_* [$inst getName]]} {
      continue
    }
    lassign [inst_centre $inst] x y
    set far {}
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [iterm_centre $iterm] pin_x pin_y
      if {abs($pin_x - $x) + abs($pin_y - $y) > $top_leaf_reach} {
        lappend far $iterm
      }
    }
    if {![llength $far]} {
      continue
    }
    copy_driver_beside $inst $far [$inst getName]_far
    incr split
  }
  utl::info FLW 103 "$split leaves split for registers over $top_leaf_reach um away"
}

# clock arrival at SS of each tile pin, by instance name, in ps
proc tile_pin_arrivals {{estimate 1} {corner ss}} {
  if {$estimate} {
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "dot_tile"} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
    dict set arrivals [$inst getName] [expr {1e12 * [dict get $found clk $corner]}]
  }
  return $arrivals
}

# Lead of each node's southern subtree over its northern one, averaged over
# a level's nodes. A subtree is timed at its southernmost tile pin.
proc level_lead {arrivals nodes} {
  set total 0.0
  foreach node $nodes {
    lassign $node - - - lower upper
    set total [expr {$total + [dict get $arrivals $upper] - [dict get $arrivals $lower]}]
  }
  return [expr {$total / [llength $nodes]}]
}

# A node between its two children, the given fraction of the way north
proc move_node {name fraction lower upper} {
  set block [ord::get_db_block]
  set low [lindex [inst_centre [$block findInst $lower]] 1]
  set high [lindex [inst_centre [$block findInst $upper]] 1]
  set inst [$block findInst $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set y [expr {int(round(($low + $fraction * ($high - $low)) * $dbu)) - [[$inst getMaster] getHeight] / 2}]
  $inst setLocation [lindex [$inst getLocation] 0] $y
}

# Level by level from the leaves, each level's nodes move together between
# their children until the level's lead reaches its share. Adjacent tiles
# on either side of a node differ by its lead less the leads below it, so
# each level's share is the leads below it plus the one of the leaves,
# whose nodes can lead by less than a step when they reach their children.
# A level's share can be offset where routing is known to stretch it.
proc order_tile_pins {levels step} {
  global top_tile_lead_offsets
  set share $step
  set below 0.0
  set leaf_lead $step
  set level 1
  foreach nodes $levels {
    set target [expr {$share + [lindex $top_tile_lead_offsets [expr {$level - 1}]]}]
    set low 0.0
    set high 1.0
    for {set round 0} {$round < 9} {incr round} {
      set fraction [expr {($low + $high) / 2}]
      foreach node $nodes {
        lassign $node name lower upper
        move_node $name $fraction $lower $upper
      }
      set lead [level_lead [tile_pin_arrivals] $nodes]
      if {$lead > $target} {
        set low $fraction
      } else {
        set high $fraction
      }
    }
    utl::info FLW 101 [format "tile tree level %d: nodes at %.2f of the way north, lead %.1f ps for %.1f" \
      $level $fraction $lead $target]
    if {$level == 1} {
      set leaf_lead [expr {min($step, $lead)}]
    }
    set below [expr {$below + $lead}]
    set share [expr {$below + $leaf_lead}]
    incr level
  }
  set arrivals [tile_pin_arrivals]
  set names [lsort -dictionary [dict keys $arrivals]]
  set line {}
  foreach name $names {
    lappend line [format "%s %.1f" $name [dict get $arrivals $name]]
  }
  utl::info FLW 102 "tile pins at SS: [join $line {, }] ps"
}

# Bounds of the tile stack in um: x0 y0 x1 y1
proc tile_stack_box {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dot_tile"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] / double($dbu)}]]
}

proc band_of {y} {
  lassign $::tile_stack - bottom - top
  if {$y < $bottom} {
    return south
  }
  if {$y > $top} {
    return north
  }
  return west
}

# Repeaters from a source to a branch root, up the west band first and then
# east along the root's band, so that they stay out of the tiles
proc add_feed {pin from_x from_y to_x to_y cell pitch name} {
  set rise [expr {abs($to_y - $from_y)}]
  set length [expr {$rise + abs($to_x - $from_x)}]
  set count [expr {int($length / $pitch)}]
  for {set step $count} {$step > 0} {incr step -1} {
    set distance [expr {$length * $step / ($count + 1)}]
    if {$distance <= $rise} {
      set x $from_x
      set y [expr {$from_y + ($to_y > $from_y ? $distance : -$distance)}]
    } else {
      set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($distance - $rise)}]
      set y $to_y
    }
    set pin [top_buffer ${name}_$step [list $pin] $x $y $cell]
  }
  return $pin
}

# mean clock arrival at SS of the named pins, in ps
proc mean_arrival {latencies names} {
  return [lindex [dict get [arrival_summary $latencies $names] ss] 1]
}

proc build_top_clock_tree {} {
  global top_tile_pins top_register_pins tile_tree_report tile_branch_x top_leaf_size \
    top_tile_order_step top_tile_early_leaf top_trunk_buffer top_trunk_step top_delay_buffer \
    band_registers tile_stack tile_lead_wire_rc clock_wire_rc
  set block [ord::get_db_block]
  set tile_latency [tile_tree_latency $tile_tree_report]
  set tile_stack [tile_stack_box]
  set sinks [clock_sinks]
  set top_tile_pins [lmap iterm [dict get $sinks tile] {get_full_name [sta_pin $iterm]}]

  # registers on clk and behind the gates
  set top_register_pins {}
  set flops {}
  set gates {}
  foreach iterm [dict get $sinks register] {
    set pin [sta_pin $iterm]
    if {[get_property $pin is_register_clock]} {
      lappend top_register_pins [get_full_name $pin]
      lappend flops $iterm
    } else {
      lappend gates $iterm
    }
  }
  foreach pin [get_pins -hierarchical */GCLK] {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      if {[get_property $load is_register_clock]} {
        lappend top_register_pins [get_full_name $load]
      }
    }
  }

  # root buffer beside the clk pin
  foreach iterm [concat [dict get $sinks tile] [dict get $sinks sram]] {
    $iterm disconnect
  }
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set root_x [expr {[$pin_box xMax] / [[ord::get_db_tech] getDbUnitsPerMicron] + 1.0}]
  set root_y [expr {[$pin_box yMax] / [[ord::get_db_tech] getDbUnitsPerMicron] + 2.0}]
  set pins [lmap iterm [concat $flops $gates] {sta_pin $iterm}]
  top_buffer clock_root $pins $root_x $root_y $top_trunk_buffer
  set root_net [$block findNet clock_root_net]

  # Register branches: one for each band around the tile stack, each with a
  # tree over the gates and one over the plain flops below a root at their
  # middle. A single branch for all three had its root in the middle of
  # the west band, and the drain buffer's registers at the south end were
  # reached over about 490 um of wire.
  place_gates_by_loads
  lappend gates {*}[buffer_top_gated_clocks]
  set band_entries [dict create]
  foreach kind {gate flop} iterms [list $gates $flops] {
    foreach iterm $iterms {
      set entry [concat [iterm_centre $iterm] [list [sta_pin $iterm]]]
      dict lappend band_entries [band_of [lindex $entry 1]] $kind $entry
    }
  }
  set band_registers [dict create]
  foreach name $top_register_pins {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    dict lappend band_registers [band_of [lindex [iterm_centre $iterm] 1]] $name
  }
  set bands {}
  foreach band {south west north} {
    if {![dict exists $band_entries $band]} {
      continue
    }
    set gate_entries {}
    set flop_entries {}
    foreach {kind entry} [dict get $band_entries $band] {
      lappend ${kind}_entries $entry
    }
    set tops {}
    if {[llength $gate_entries]} {
      lappend tops [add_register_node $gate_entries \
        [tree_depth [llength $gate_entries] $top_leaf_size] 0 clock_${band}_gates_]
    }
    set flop_top {}
    if {[llength $flop_entries]} {
      set flop_top [add_register_node $flop_entries \
        [tree_depth [llength $flop_entries] $top_leaf_size] 0 clock_${band}_]
      lappend tops $flop_top
    }
    lassign [centre_of $tops] x y
    set root [top_buffer clock_${band}_root [lmap top $tops {lindex $top 2}] $x $y $top_trunk_buffer]
    lappend bands [list $band $x $y $root $flop_top [lmap entry $flop_entries {get_full_name [lindex $entry 2]}]]
  }
  split_far_leaves
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Plain flops see neither a gate nor its leaves, so their tree is delayed
  # until they come level with the gated flops of their band.
  foreach entry $bands {
    lassign $entry band x y root flop_top plain
    if {$flop_top eq {} || [llength $plain] == [llength [dict get $band_registers $band]]} {
      continue
    }
    set flop_pin [lindex $flop_top 2]
    set gated [lmap name [dict get $band_registers $band] {
      expr {$name in $plain ? [continue] : $name}
    }]
    for {set count 0} {$count < 40} {incr count} {
      set latencies [clock_latencies]
      set plain_mean [mean_arrival $latencies $plain]
      set gated_mean [mean_arrival $latencies $gated]
      utl::info FLW 100 [format "%s band, %d flop tree delays: plain flops %.1f, gated flops %.1f ps at SS" \
        $band $count $plain_mean $gated_mean]
      if {$plain_mean + 10.0 >= $gated_mean} {
        break
      }
      set flop_pin [top_buffer clock_${band}_flop_delay_$count [list $flop_pin] [lindex $flop_top 0] \
        [lindex $flop_top 1] $top_delay_buffer]
    }
  }
  trim_leaves

  # Feeds from the root buffer, up the west band beside the tile branch.
  # The root drives only the tile trunk and the north band's feed, the two
  # slowest branches, and a driver beside it takes the others. With every
  # feed on the root, its first stage took 68 ps.
  set band_pins {}
  set driven {}
  foreach entry $bands {
    lassign $entry band x y root
    set feed_x [expr {$band eq "south" ? $root_x : $tile_branch_x}]
    set feed [add_feed $root $feed_x $root_y $x $y $top_trunk_buffer $top_trunk_step clock_${band}_feed]
    if {$band ne "north"} {
      lappend driven $feed
    }
    dict set band_pins $band [list $x $y $root]
  }
  if {[llength $driven]} {
    top_buffer clock_register_driver $driven [expr {$root_x + 2.0}] $root_y $top_trunk_buffer
  }

  # Tile branch: a leaf buffer beside each tile pin, then a binary tree over
  # the leaves in y order. Tile t+1 must see the clock no later than tile t
  # and at most 15 ps before it, and routing moved a balanced tree's pins by
  # up to 6 ps either way. So every pin should lead the one north of it by
  # about 7.5 ps. The wire alone gives a pair no more than about 4.6 ps, so
  # the southern tile of each pair gets a smaller leaf buffer, which is the
  # faster one on a single pin. Each node is then set between its children
  # until its level leads by its share. The ECO sets the leads again on
  # extracted wires.
  foreach iterm [dict get $sinks tile] {
    $iterm connect $root_net
  }
  set entries {}
  set pins [lmap iterm [dict get $sinks tile] {list [lindex [iterm_centre $iterm] 1] $iterm}]
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin y iterm
    set tile [[$iterm getInst] getName]
    set leaf clock_tile_leaf_[string range $tile 7 end]
    set cell [expr {[llength $entries] % 2 ? $top_trunk_buffer : $top_tile_early_leaf}]
    set input [top_buffer $leaf [list [sta_pin $iterm]] $tile_branch_x $y $cell]
    lappend entries [list $y $input [list $tile] $leaf]
  }
  set levels {}
  set level 1
  while {[llength $entries] > 1} {
    set next {}
    set nodes {}
    foreach {lower upper} $entries {
      set y [expr {([lindex $lower 0] + [lindex $upper 0]) / 2}]
      set index [llength $next]
      set name clock_tile_${level}_$index
      set input [top_buffer $name [list [lindex $lower 1] [lindex $upper 1]] $tile_branch_x $y \
        $top_trunk_buffer]
      lappend nodes [list $name [lindex $lower 3] [lindex $upper 3] [lindex $lower 2 0] [lindex $upper 2 0]]
      lappend next [list $y $input [concat [lindex $lower 2] [lindex $upper 2]] $name]
    }
    lappend levels $nodes
    set entries $next
    incr level
  }
  lassign $tile_lead_wire_rc resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  order_tile_pins $levels $top_tile_order_step
  lassign $clock_wire_rc resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  estimate_parasitics -placement

  # trunk from the root buffer to the tree's top node where it now stands
  set tree_pin [lindex $entries 0 1]
  set tree_name [lindex $levels end 0 0]
  lassign [inst_centre [$block findInst $tree_name]] tree_x tree_y
  add_feed $tree_pin $tile_branch_x $root_y $tile_branch_x $tree_y $top_trunk_buffer $top_trunk_step \
    clock_tile_trunk

  # Delay in front of every branch but the latest, beside its root, until
  # the tiles' flops and each band's flops come level with the latest at
  # SS. A buffer is added while the gap is more than half of what one
  # buffer closes.
  dict set band_pins tile [list $tree_x $tree_y $tree_pin]
  set delay_step 25.0
  for {set count 0} {$count < 40} {incr count} {
    set latencies [clock_latencies]
    set means [dict create tile [expr {[mean_arrival $latencies $top_tile_pins] + [dict get $tile_latency ss]}]]
    foreach entry $bands {
      set band [lindex $entry 0]
      dict set means $band [mean_arrival $latencies [dict get $band_registers $band]]
    }
    if {$count == 0} {
      set latest [tcl::mathfunc::max {*}[dict values $means]]
    }
    utl::info FLW 94 [format "%d delay buffers: %s ps at SS" $count \
      [join [lmap {branch mean} $means {format "%s %.1f" $branch $mean}] {, }]]
    set added 0
    dict for {branch mean} $means {
      if {$latest - $mean > $delay_step / 2} {
        lassign [dict get $band_pins $branch] x y pin
        set pin [top_buffer clock_${branch}_delay_$count [list $pin] $x $y $top_delay_buffer]
        dict set band_pins $branch [list $x $y $pin]
        incr added
      }
    }
    if {!$added} {
      break
    }
  }
}

proc tree_depth {count leaf_size} {
  set depth 0
  while {$count > $leaf_size * (4 ** $depth)} {
    incr depth
  }
  return $depth
}

# SRAM clock pins on the register tree, each behind a copy of the leaf
# buffer nearest to it, driven from that leaf's own input
proc hang_srams_on_tree {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(south|west|north)_leaf_flops_} [$inst getName]]} {
      lappend leaves $inst
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "dot_tile"} {
      continue
    }
    set iterm [$inst findITerm clk]
    lassign [iterm_centre $iterm] x y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
      lassign [inst_centre $leaf] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set input [lindex [lmap term [$best getITerms] {
      expr {[$term isInputSignal] ? $term : [continue]}
    }] 0]
    $iterm connect [$input getNet]
    set name clock_sram_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    top_buffer $name [list [sta_pin $iterm]] $x [expr {$y - 1.0}] [[$best getMaster] getName]
    utl::info FLW 95 [format "%s clocked beside %s, %.1f um away" [$inst getName] [$best getName] $best_distance]
  }
}

# Register and macro clock arrivals at SS and FF by group
proc report_top_clock_tree {file} {
  global tile_tree_report
  set tile_latency [tile_tree_latency $tile_tree_report]
  set latencies [clock_latencies]
  set groups [dict create tile_pins {} srams {} top_flops {}]
  dict for {name corners} $latencies {
    set cell [get_cells -of_objects [get_pins $name]]
    set master [get_property $cell ref_name]
    if {$master eq "dot_tile"} {
      dict lappend groups tile_pins $name
    } elseif {[string match fakeram* $master]} {
      dict lappend groups srams $name
    } else {
      dict lappend groups top_flops $name
    }
  }
  set stream [open $file w]
  puts $stream [format "%-8s %-12s %7s %9s %9s %9s" corner group sinks min_ps mean_ps max_ps]
  foreach corner {ss ff} {
    dict for {group names} $groups {
      lassign [dict get [arrival_summary $latencies $names] $corner] low mean high
      puts $stream [format "%-8s %-12s %7d %9.1f %9.1f %9.1f" $corner $group [llength $names] $low $mean $high]
    }
    lassign [dict get [arrival_summary $latencies [dict get $groups tile_pins]] $corner] low mean high
    set own [dict get $tile_latency $corner]
    puts $stream [format "%-8s %-12s %7s %9.1f %9.1f %9.1f" $corner tile_flops "" \
      [expr {$low + $own}] [expr {$mean + $own}] [expr {$high + $own}]]
  }
  puts $stream ""
  puts $stream "tile_flops: tile pin arrival plus the tile's own mean insertion (ss [dict get $tile_latency ss], ff [dict get $tile_latency ff] ps)"
  puts $stream "tile pins, north to south:"
  foreach corner {ss ff} {
    set line "$corner"
    for {set tile 0} {$tile < 8} {incr tile} {
      append line [format " %7.1f" [expr {1e12 * [dict get $latencies u_tile_$tile/clk $corner]}]]
    }
    puts $stream $line
  }
  close $stream
}

# Mean clock arrival at SS of a branch, over at most about 200 of its
# registers, since the branch is timed again for every size tried
proc branch_mean {branch pins tile_latency} {
  if {$branch eq "tile"} {
    set arrivals [tile_pin_arrivals 0]
    return [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] + $tile_latency}]
  }
  sta::worst_slack_cmd max
  set step [expr {max(1, [llength $pins] / 200)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set vertex [lindex [[get_pins [lindex $pins $index]] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
    set total [expr {$total + 1e12 * [dict get $found clk ss]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Routed wires move each branch by its own amount, so the ECO levels the
# branches' mean arrivals at SS again on extracted parasitics, finer than
# whole delay buffers: the delay buffers of every other branch are resized,
# the last first, to the cells of branch_delay_cells that bring it nearest
# the latest branch, the one without delay buffers. Resizing keeps every net
# as routed. On estimated parasitics it does not, since a resized cell's
# nets lose their estimate, so the clock tree stage does not use it.
proc rebalance_branches {} {
  global tile_tree_report branch_delay_cells tile_stack
  set block [ord::get_db_block]
  set tile_stack [tile_stack_box]
  set tile_latency [dict get [tile_tree_latency $tile_tree_report] ss]
  set branches [dict create tile {}]
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "dot_tile" || [string match fakeram* $master]} {
      continue
    }
    set y [lindex [iterm_centre [sta::sta_to_db_pin $pin]] 1]
    dict lappend branches [band_of $y] [get_full_name $pin]
  }
  set delays {}
  dict for {branch -} $branches {
    set chain [lmap inst [$block getInsts] {
      expr {[regexp "^clock_${branch}_delay_\\d+\$" [$inst getName]] ? [$inst getName] : [continue]}
    }]
    dict set delays $branch [lsort -decreasing -dictionary $chain]
  }
  set means [dict map {branch pins} $branches {branch_mean $branch $pins $tile_latency}]
  set fixed [lmap {branch chain} $delays {expr {[llength $chain] ? [continue] : [dict get $means $branch]}}]
  if {![llength $fixed]} {
    set fixed [dict values $means]
  }
  set target [tcl::mathfunc::max {*}$fixed]
  utl::info FLW 108 [format "branch means before: %s ps at SS, target %.1f" \
    [join [lmap {branch mean} $means {format "%s %.1f" $branch $mean}] {, }] $target]
  dict for {branch chain} $delays {
    foreach name $chain {
      if {abs([dict get $means $branch] - $target) < 2.0} {
        break
      }
      set inst [$block findInst $name]
      set best [list [expr {abs([dict get $means $branch] - $target)}] [[$inst getMaster] getName]]
      foreach cell $branch_delay_cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set mean [branch_mean $branch [dict get $branches $branch] $tile_latency]
        if {abs($mean - $target) < [lindex $best 0]} {
          set best [list [expr {abs($mean - $target)}] $cell]
        }
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      dict set means $branch [branch_mean $branch [dict get $branches $branch] $tile_latency]
    }
  }
  utl::info FLW 109 [format "branch means after: %s ps at SS" \
    [join [lmap {branch mean} $means {format "%s %.1f" $branch $mean}] {, }]]
}
