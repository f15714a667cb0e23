# Floorplan and scan check of one level:
# CHECK_LEVEL=tile|top [CHECK_DB=file.odb] openroad -exit flow/check/floorplan_check.tcl

set level $::env(CHECK_LEVEL)
set design [dict get {tile dot_tile top dot_engine} $level]
set odb_file build/$design/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set odb_file $::env(CHECK_DB)
}
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set setup_file $flow_dir/$level/setup.tcl

set failures 0

proc result {figure value target passed} {
  global level failures
  set figure [string map {\\ {}} $figure]
  set status [expr {$passed ? "ok" : "MISS"}]
  puts [format "%-4s %-34s %-26s %-30s %s" $level $figure $value $target $status]
  if {!$passed} {
    incr failures
  }
}

proc finish {} {
  global level failures
  if {$failures} {
    puts "$level: $failures figures missed their targets"
    exit 1
  }
  puts "$level: every figure on target"
  exit 0
}

if {![file exists $odb_file]} {
  result database $odb_file "a placed database" 0
  finish
}
source $setup_file
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area_um2 {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc overlap_um2 {box x0 y0 x1 y1} {
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {[um $dx] * [um $dy]}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc is_filler {name} {
  return [expr {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]}]
}

# targets
set utilization_target [dict get {tile 58.0 top 46.0} $level]
set utilization_tolerance 2.0
set placed_growth_limit 12.0
set chain_count_target [dict get {tile 4 top 8} $level]
set chain_limit 1000
set top_layer_target [dict get {tile M6 top M7} $level]
set supply_layer_target [dict get {tile M6 top M9} $level]
# A channel carries only the hops' straight M5 wires, so it needs no more
# than the spacing of the pins on either side.
set channel_range {1.0 10.0}
set hold_cells_a_pin 5

# settings of the level's flow
result setting:core_utilization [format %.2f $core_utilization] \
  [format %.2f [expr {$utilization_target / 100}]] \
  [expr {abs($core_utilization * 100 - $utilization_target) < 0.01}]
if {$level eq "top"} {
  result setting:max_routing_layer $max_routing_layer $top_layer_target \
    [expr {$max_routing_layer eq $top_layer_target}]
  result setting:supply_pin_layer $supply_pin_layer $supply_layer_target \
    [expr {$supply_pin_layer eq $supply_layer_target}]
  result setting:top_chains $top_chains $chain_count_target [expr {$top_chains == $chain_count_target}]
}

# utilization: standard cells over the core less macros and channels. The
# cells that synthesis gave are held to the target, all placed cells to a
# ceiling that leaves room for the flow's repair buffers.
set core [$block getCoreArea]
set core_area [area_um2 $core]
set macro_area 0.0
set tiles [instances_of dot_tile]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
  }
}
set channels {}
set tile_boxes [lsort -real -decreasing -index 1 [lmap inst $tiles {
  set box [$inst getBBox]
  list $inst [um [$box yMax]] [um [$box yMin]] [um [$box xMin]] [um [$box xMax]]
}]]
for {set index 1} {$index < [llength $tile_boxes]} {incr index} {
  lassign [lindex $tile_boxes $index-1] upper_inst - upper_bottom x0 x1
  lassign [lindex $tile_boxes $index] lower_inst lower_top
  lappend channels [list [$upper_inst getName] $x0 $lower_top $x1 $upper_bottom]
}
set channel_area 0.0
foreach channel $channels {
  lassign $channel - x0 y0 x1 y1
  set channel_area [expr {$channel_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set free_area [expr {$core_area - $macro_area - $channel_area}]

set synthesized {}
set netlist [file join [file dirname $odb_file] 1_synth.v]
if {[file exists $netlist]} {
  set stream [open $netlist]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s+[A-Za-z]\w*_ASAP7_75t_\w+\s+(\S+)\s*\($} $line -> name]} {
      dict set synthesized [string map {\\ {}} $name] 1
    }
  }
  close $stream
}
set cell_area 0.0
set synthesized_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler [$master getName]]} {
    continue
  }
  set area [area_um2 [$inst getBBox]]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $synthesized [string map {\\ {}} [$inst getName]]]} {
    set synthesized_area [expr {$synthesized_area + $area}]
  }
}
set synthesized_percent [expr {100 * $synthesized_area / $free_area}]
set placed_percent [expr {100 * $cell_area / $free_area}]
result "utilization:synthesized cells" [format %.1f%% $synthesized_percent] \
  [format "%.0f%% +/- %.0f" $utilization_target $utilization_tolerance] \
  [expr {abs($synthesized_percent - $utilization_target) <= $utilization_tolerance}]
result "utilization:placed cells" [format %.1f%% $placed_percent] \
  [format "<= %.0f%%" [expr {$utilization_target + $placed_growth_limit}]] \
  [expr {$placed_percent <= $utilization_target + $placed_growth_limit}]

# keep-outs: empty channels between tiles, room for hold cells at SRAM pins
if {$level eq "top"} {
  result "tiles" [llength $tiles] 8 [expr {[llength $tiles] == 8}]
  foreach channel $channels {
    lassign $channel name x0 y0 x1 y1
    set height [expr {$y1 - $y0}]
    set occupied 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [overlap_um2 [$inst getBBox] \
          [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
          [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]] > 0} {
        incr occupied
      }
    }
    result "channel below $name" [format "%.2f um, %d cells" $height $occupied] \
      [format "%.0f to %.0f um, no cells" {*}$channel_range] \
      [expr {$height >= [lindex $channel_range 0] && $height <= [lindex $channel_range 1] && $occupied == 0}]
  }

  # Free row area in front of each SRAM's input pins, past the rows cut round
  # the macro and within the hold-cell room depth, against five hold
  # buffers for every input pin.
  set hold_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set hold_cell_area [expr {[um [$hold_cell getWidth]] * [um [$hold_cell getHeight]]}]
  set row_halo [expr {round($macro_row_halo * $dbu)}]
  foreach master_name {fakeram_256x128 fakeram7_64x256} depth [list $input_sram_halo $output_sram_halo] {
    foreach sram [instances_of $master_name] {
      set low 1e12
      set high -1e12
      set pins 0
      foreach iterm [$sram getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set box [$iterm getBBox]
          set low [expr {min($low, [$box yMin])}]
          set high [expr {max($high, [$box yMax])}]
          incr pins
        }
      }
      set box [$sram getBBox]
      if {[$sram getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] + $row_halo}]
        set x1 [expr {$x0 + round($depth * $dbu)}]
      } else {
        set x1 [expr {[$box xMin] - $row_halo}]
        set x0 [expr {$x1 - round($depth * $dbu)}]
      }
      set room 0.0
      foreach row [$block getRows] {
        set room [expr {$room + [overlap_um2 [$row getBBox] $x0 $low $x1 $high]}]
      }
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
          set room [expr {$room - [overlap_um2 [$inst getBBox] $x0 $low $x1 $high]}]
        }
      }
      set needed [expr {$hold_cells_a_pin * $pins * $hold_cell_area}]
      result "hold room [$sram getName]" [format "%.1f um2" $room] [format ">= %.1f um2" $needed] \
        [expr {$room >= $needed}]
    }
  }
}

# pin sides
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    return [list $sides [$box xMin] [$box yMin]]
  }
  return [list none 0 0]
}

if {$level eq "top"} {
  set sides {in_* west out_* south scan_* west rst_n west clk {west south}}
} else {
  set sides {row_* west drain_shift west rst_n west clk west scan_* west
    col_in_* north drain_in* north col_out_* south drain_out* south}
}
foreach {pattern wanted} $sides {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    incr count
    lassign [pin_side $bterm] side
    if {[llength $side] == 0 || [lindex $side 0] ni $wanted} {
      lappend wrong [$bterm getName]
    }
  }
  result "pins $pattern" "$count pins, [llength $wrong] off" [join $wanted " or "] \
    [expr {$count > 0 && [llength $wrong] == 0}]
}
# Every north pin of the tile has its south twin at the same x, and every
# tile of the stack sits at the same x, so each hop is a straight wire.
if {$level eq "tile"} {
  set misaligned 0
  set pairs 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(col_in|drain_in)(.*)$} $name -> stem rest]} {
      continue
    }
    set twin [$block findBTerm [string map {_in _out} $stem]$rest]
    lassign [pin_side $bterm] - north_x
    lassign [pin_side $twin] - south_x
    incr pairs
    if {$twin eq "NULL" || $north_x != $south_x} {
      incr misaligned
    }
  }
  result "north-south pin pairs off line" "$misaligned of $pairs" 0 [expr {$pairs > 0 && $misaligned == 0}]
} else {
  set offsets [lsort -unique [lmap inst $tiles {lindex [$inst getLocation] 0}]]
  result "tile stack x positions" [llength $offsets] 1 [expr {[llength $offsets] == 1}]
}

if {$level eq "top"} {
  lassign [pin_side [$block findBTerm clk]] - x y
  set corner_distance [expr {[um $x] + [um $y]}]
  result "clk from the south-west corner" [format "%.1f um" $corner_distance] "<= 20 um" \
    [expr {$corner_distance <= 20}]
}

# macro orientation: tiles R0, SRAM pins towards the logic
if {$level eq "top"} {
  foreach inst $tiles {
    result "orientation [$inst getName]" [$inst getOrient] R0 [expr {[$inst getOrient] eq "R0"}]
  }
  set tile_x [expr {[llength $tiles] ? [[[lindex $tiles 0] getBBox] xMin] : 0}]
  foreach inst [instances_of fakeram_256x128] {
    result "orientation [$inst getName]" [$inst getOrient] "MY, pins east" \
      [expr {[$inst getOrient] eq "MY" && [[$inst getBBox] xMax] < $tile_x}]
  }
  foreach inst [instances_of fakeram7_64x256] {
    set name [$inst getName]
    set wanted [expr {[string match *u_high* $name] ? "R0" : "MY"}]
    result "orientation $name" [$inst getOrient] $wanted [expr {[$inst getOrient] eq $wanted}]
  }
}

# Scan chains, traced from each scan_in port. From each net the next link
# is the nearest scan input, tile scan_in or scan_out port behind buffers
# and inverters, searched breadth first past the functional loads. A flop
# can drive a functional output as well (out_data), so only scan_out ports
# end a chain.
proc is_repeater {master} {
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

proc next_link {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
    set following {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          return [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          return [list flop $inst]
        }
        if {$master eq "dot_tile" && [string match scan_in* $pin]} {
          return [list tile [$inst findITerm [string map {scan_in scan_out} $pin]]]
        }
        if {[is_repeater $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend following [$output getNet]
            }
          }
        }
      }
    }
    set frontier $following
  }
  return {}
}

proc trace_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set flops 0
  set seen {}
  while {$net ne "NULL" && $flops < 100000} {
    lassign [next_link $net] kind object
    switch $kind {
      port {
        return [list $flops [$object getName] $seen]
      }
      flop {
        if {[dict exists $seen $object]} {
          break
        }
        incr flops
        dict set seen $object 1
        set net [[$object findITerm QN] getNet]
      }
      tile {
        set net [$object getNet]
      }
      default {
        break
      }
    }
  }
  return [list $flops "" $seen]
}

set scan_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  $bterm getName
}]]
set chained {}
set own_chains 0
set longest 0
set broken {}
foreach port $scan_ports {
  lassign [trace_chain $port] flops end seen
  set wanted [string map {scan_in scan_out} $port]
  if {$end ne $wanted} {
    lappend broken "$port ends at [expr {$end eq {} ? {nothing} : $end}]"
  }
  if {$flops > 0} {
    incr own_chains
    set longest [expr {max($longest, $flops)}]
    set chained [dict merge $chained $seen]
  }
}
result "chains of the level's flops" $own_chains $chain_count_target [expr {$own_chains == $chain_count_target}]
result "chains ending at their scan_out" "[llength $broken] broken" "0 broken" [expr {[llength $broken] == 0}]
foreach entry [lrange $broken 0 4] {
  puts "     $entry"
}
result "longest chain" "$longest flops" "<= $chain_limit" [expr {$longest > 0 && $longest <= $chain_limit}]

set plain 0
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan
  } elseif {[string match DFF* $name] || [string match DH* $name] || [string match DL* $name]} {
    incr plain
  }
}
result "flops that are scan flops" "$scan of [expr {$scan + $plain}]" "all" [expr {$plain == 0 && $scan > 0}]
result "scan flops in a chain" "[dict size $chained] of $scan" "all" [expr {[dict size $chained] == $scan}]

# layers: signal pins up to the top routing layer, supply pins on theirs
set tech [ord::get_db_tech]
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set highest_signal 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
      } else {
        set highest_signal [expr {max($highest_signal, [layer_number $layer])}]
      }
    }
  }
}
# Routed wires, read opcode by opcode: the layer after each path start and
# via is the one the wire runs on.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode in {0 1 2 6 7}} {
      set highest_signal [expr {max($highest_signal, [[$decoder getLayer] getRoutingLevel])}]
    }
  }
}
set highest_name [[$tech findRoutingLayer $highest_signal] getName]
result "highest signal layer" $highest_name "<= $top_layer_target" \
  [expr {$highest_signal <= [layer_number $top_layer_target]}]
result "supply pin layers" [join [dict keys $supply_layers] ,] $supply_layer_target \
  [expr {[dict keys $supply_layers] eq [list $supply_layer_target]}]

if {$level eq "top"} {
  set strap_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set strap_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  foreach layer {M7 M8 M9} {
    result "supply straps on $layer" [expr {[dict exists $strap_layers $layer] ? "yes" : "no"}] yes \
      [dict exists $strap_layers $layer]
  }
}

finish
