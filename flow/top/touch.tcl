# dot_engine last timing fixes on the routed ECO database, with only the
# nets of new, resized and moved cells routed again

source [file join [file dirname [info script]] .. lib openroad.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/top/slices.tcl
source $flow_dir/top/checks.tcl
source $flow_dir/top/margins.tcl
source $flow_dir/tile/clock.tcl
source $flow_dir/top/clock.tcl

open_stage $build_dir/5_2_eco.odb $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
read_stage_parasitics $build_dir/5_2_eco.spef $sdc_file
foreach command $scan_enable_commands {
  eval $command
}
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

# Repairs on extracted wires. Rebuffering on the incremental global routes
# can stop on a net whose guides miss some of its pins (RSZ-0074, after the
# ECO of f4c8322), and setup is then repaired without new buffers.
global_route -start_incremental
if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_last_gasp} message]} {
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  utl::warn FLW 128 "rebuffering stopped on a global route, setup is repaired without new buffers"
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffering
}
add_tile_hold_margins
hold_repair $hold_margin
remove_tile_hold_margins

# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] &&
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

# The router can stop on a pin that it finds no access point for, on a net
# that this stage did not touch (DRT-1231). Every signal net is then routed
# again from its guides, as in the ECO.
if {[catch {route_eco 5_3_touch} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  catch {utl::teeStringEnd}
  utl::warn FLW 126 "a pin without access point, every signal net is routed again"
  destroy_signal_wires
  route_eco 5_3_touch
}

# stage checks
check_macros
check_supplies
check_top_chains
save_stage 5_3_touch
extract_stage_parasitics $build_dir/5_3_touch.spef $sdc_file
foreach command $scan_enable_commands {
  eval $command
}
check_top_constrained
report_stage 5_3_touch
