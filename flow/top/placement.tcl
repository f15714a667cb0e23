# dot_engine placement steps: the reset pin register and the top scan chains

# Places a cell FIRM on the free site nearest to a height in the west band,
# clear of the hold-cell room, within 20 um of that height.
proc place_in_west_band {inst target_y} {
  global macro_row_halo
  set block [ord::get_db_block]
  set name [$inst getName]
  set east [expr {[[[$block findInst u_tile_0] getBBox] xMin] - [to_dbu $macro_row_halo]}]
  set west [west_limit $target_y [expr {$target_y + 1}]]
  set box [list $west [expr {$target_y - [to_dbu 20]}] $east [expr {$target_y + [to_dbu 20]}]]
  lassign [site_map] rows occupied orient_by_y
  set width [[$inst getMaster] getWidth]
  set site [nearest_site $occupied $rows $box [expr {($west + $east) / 2}] $target_y $width]
  if {$site eq ""} {
    utl::error FLW 84 "no free site for $name in the west band"
  }
  lassign $site x y
  $inst setOrient [dict get $orient_by_y $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 85 [format "%s placed at %.2f %.2f um" $name [to_microns $x] [to_microns $y]]
}

proc port_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The pin register of rst_n feeds in_ready by the northern input SRAM and
# out_valid at the south edge, 450 um apart, and the placer pulled it to the
# north end. It goes beside the rst_n pin instead, which sits low enough to
# give out_valid, with its 90 ps less of budget, the shorter wire.
proc place_reset_register {} {
  place_in_west_band [[ord::get_db_block] findInst reset_pin_q] [port_y rst_n]
}

# Top chains. The tiles' chains already run port to port, so only the top's
# own flops are stitched here, in eight bands from the north, each chain
# running east along the upper half of its band and back west below. The
# ports sit below the SRAM stack, far from most bands, and the last flop of
# a chain drives its scan_out in the functional mode too. Each chain
# therefore starts and ends on the free flops nearest to its two ports, and
# the long wires are scan links, which only shift times.
#
# A scan link between flops on different branches of the tree needs hold
# cells for the skew between them, so the registers of one clock gate run
# one after another, in the order of the gate's middle. Flops on the free
# clock keep their own place in the order.
proc stitch_top_chains {} {
  global top_chains
  set block [ord::get_db_block]
  set first [expr {[llength [get_ports {scan_in[*]}]] - $top_chains}]

  set located {}
  set members {}
  foreach inst [scan_flops] {
    lassign [$inst getLocation] x y
    set group [clock_gate_of $inst]
    lappend located [list $inst $x $y $group]
    if {$group ne ""} {
      dict lappend members $group $x
    }
  }
  set gate_x {}
  dict for {group xs} $members {
    dict set gate_x $group [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  }
  set located [lmap entry $located {
    lassign $entry inst x y group
    list $inst $x $y [expr {$group eq "" ? $x : [dict get $gate_x $group]}] $group
  }]
  set total [llength $located]

  set ends {}
  for {set chain 0} {$chain < $top_chains} {incr chain} {
    set port [expr {$first + $chain}]
    foreach name [list "scan_in\[$port\]" "scan_out\[$port\]"] {
      set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
      set nearest [nearest_entry $located [$box xMin] [$box yMin]]
      dict lappend ends $chain [lindex $located $nearest]
      set located [lreplace $located $nearest $nearest]
    }
  }
  set located [lsort -integer -decreasing -index 2 $located]
  set count [llength $located]

  set lengths {}
  for {set chain 0} {$chain < $top_chains} {incr chain} {
    set band [lrange $located [expr {$chain * $count / $top_chains}] \
      [expr {($chain + 1) * $count / $top_chains - 1}]]
    set middle [expr {[llength $band] / 2}]
    lassign [dict get $ends $chain] head tail
    set order [concat [list $head] \
      [lsort -command gate_order [lrange $band 0 [expr {$middle - 1}]]] \
      [lreverse [lsort -command gate_order [lrange $band $middle end]]] [list $tail]]

    set port [expr {$first + $chain}]
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    reconnect_output "scan_out\[$port\]" $previous
    lappend lengths [llength $order]
  }
  remove_dangling_ties
  utl::info FLW 80 "stitched $total flops into $top_chains chains of [join $lengths {, }]"
}

# the clock gate that drives a flop's clock pin, or nothing on the free clock
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# by the middle of the flop's gate (its own x on the free clock), its gate
# and its own x, all from the west
proc gate_order {a b} {
  lassign $a - x_a - key_a group_a
  lassign $b - x_b - key_b group_b
  if {$key_a != $key_b} {
    return [expr {$key_a < $key_b ? -1 : 1}]
  }
  if {$group_a ne $group_b} {
    return [string compare $group_a $group_b]
  }
  return [expr {$x_a < $x_b ? -1 : ($x_a > $x_b ? 1 : 0)}]
}

# index of the entry {inst x y} nearest to a point
proc nearest_entry {located x y} {
  set best 0
  set best_distance inf
  set index 0
  foreach entry $located {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}
