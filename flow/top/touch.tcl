# dot_engine last timing fixes on the routed ECO database, with only the
# nets of new, resized and moved cells routed again

source [file join [file dirname [info script]] .. lib openroad.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/top/slices.tcl
source $flow_dir/top/margins.tcl
source $flow_dir/tile/clock.tcl
source $flow_dir/top/clock.tcl
source $flow_dir/top/leads.tcl
source $flow_dir/top/balance.tcl

open_stage $build_dir/5_2_eco.odb $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
read_stage_parasitics $build_dir/5_2_eco.spef $sdc_file
report_stage 5_3_touch_before

# cells and nets as routed
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental

# The ECO's full reroute can move a tile lead that it set by a few ps. A
# crossing that ended outside its window, or within 1 ps of its edges, is
# set again here, where only the resized node's nets are routed again.
correct_tile_leads $top_tile_order_step 1.0

# Clock nodes in the rows just above an SRAM's top edge draw on rails that
# are fed from one side only. In the build of e316e21 two of the south
# band's nodes above the drain buffer's SRAM made the top's worst static
# drop (2.03% against 2%), so such nodes move along their row to the
# nearest M9 pin of the supply, where the drop is least. Moved so by hand,
# they left 1.93% in sign-off's drop check.
set node_clearance [expr {round(2.16 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set straps {}
foreach bpin [[$block findBTerm VDD] getBPins] {
  foreach box [$bpin getBoxes] {
    if {[[$box getTechLayer] getName] eq "M9"} {
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {![llength $straps]} {
  utl::error FLW 129 "no M9 pin on VDD"
}
set sram_edges {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock] && [[$macro getMaster] getName] ne "dot_tile"} {
    lappend sram_edges [$macro getBBox]
  }
}
set moved_nodes 0
foreach inst [$block getInsts] {
  if {![regexp {^clock_.*(root|node_\d+_\d+)$} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set above 0
  foreach edge $sram_edges {
    if {[$box yMin] >= [$edge yMax] && [$box yMin] <= [$edge yMax] + $node_clearance &&
        [$box xMax] >= [$edge xMin] - $node_clearance && [$box xMin] <= [$edge xMax] + $node_clearance} {
      set above 1
    }
  }
  if {!$above} {
    continue
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest ""
  foreach strap $straps {
    if {$nearest eq "" || abs($strap - $centre) <= abs($nearest - $centre)} {
      set nearest $strap
    }
  }
  $inst setLocation [expr {$nearest - [$box getDX] / 2}] [$box yMin]
  utl::info FLW 130 [format "%s moved by %.2f um to an M9 pin of VDD" [$inst getName] \
    [to_microns [expr {abs($nearest - $centre)}]]]
  incr moved_nodes
}
utl::info FLW 131 "$moved_nodes clock nodes moved off the rows above an SRAM"

# The register tree levelled at SS and FF on the routed wires
level_register_tree

# Slews on extracted wires. The ECO's design repair runs on wire load
# models (EST-0027) and so missed a long net between two placement
# buffers: in the build of d101970, BUFx3 place6034 drove 171 um of wire
# to place6033, whose input saw 0.343 ns at SS against the kit's 0.32 ns.
# The driver of every cell pin within 10% of the kit's limit at SS is
# sized up to the smallest buffer that clears that margin.
set touch_slew_limit_ps 320.0
set touch_slew_margin 0.1
set touch_slew_buffers {BUFx4_ASAP7_75t BUFx5_ASAP7_75t BUFx6f_ASAP7_75t BUFx8_ASAP7_75t
  BUFx10_ASAP7_75t BUFx12f_ASAP7_75t BUFx16f_ASAP7_75t BUFx24_ASAP7_75t}
proc near_slew_limit {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc mend_slews {limit margin buffers} {
  set db [ord::get_db]
  set target [expr {(1.0 - $margin) * $limit}]
  set sized 0
  for {set round 0} {$round < 3} {incr round} {
    # the limit tightened by the margin while the pins are found
    set_max_transition $target [current_design]
    set pins [near_slew_limit]
    set_max_transition 1e6 [current_design]
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      set driver [driver_of [[sta::sta_to_db_pin [get_pins $pin]] getNet]]
      if {$driver eq ""} {
        utl::error FLW 143 "no driver for the slow pin $pin"
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^BUF[^_]*_ASAP7_75t_(\S+)$} $master - vt]} {
        utl::warn FLW 144 "$pin: driver [$inst getName] ($master) is no buffer, left as it is"
        continue
      }
      set before [get_property [get_pins $pin] slew_max]
      set chosen ""
      foreach stem $buffers {
        $inst swapMaster [$db findMaster ${stem}_$vt]
        if {[get_property [get_pins $pin] slew_max] <= $target} {
          set chosen ${stem}_$vt
          break
        }
      }
      if {$chosen eq ""} {
        set chosen [lindex $buffers end]_$vt
      }
      $inst swapMaster [$db findMaster $chosen]
      utl::info FLW 145 [format "%s at %.1f ps: %s from %s to %s, now %.1f ps" $pin $before [$inst getName] \
        $master $chosen [get_property [get_pins $pin] slew_max]]
      incr sized
    }
  }
  utl::info FLW 146 "$sized drivers sized up for slew"
}
mend_slews $touch_slew_limit_ps $touch_slew_margin $touch_slew_buffers

# repairs on extracted wires
setup_repair $setup_margin
add_tile_hold_margins
hold_repair $hold_margin
remove_tile_hold_margins

# Only new, resized and moved cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of changed or moved cells, and nets that gained or lost pins, lose
# their wires.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 124 "$rerouted nets routed again"
global_connect
global_route -end_incremental -allow_congestion

route_eco 5_3_touch 1

# stage checks
check_macros
check_supplies
check_scan_chains {scan_in[*]} {scan_out[*]}
save_stage 5_3_touch
extract_stage_parasitics $build_dir/5_3_touch.spef $sdc_file
check_constrained
report_stage 5_3_touch
