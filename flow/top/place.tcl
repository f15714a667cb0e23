# dot_engine placement: feeder slices, global placement, top scan chains, legal placement

source [file join [file dirname [info script]] .. lib openroad.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/top/slices.tcl
set_thread_count 4

open_stage $build_dir/2_floorplan.odb $sdc_file

place_feeder_registers

# High-fanout nets (scan enable, resets) get buffer trees instead of chains.
set_max_fanout $max_fanout [current_design]

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# Top chains. The tiles' chains already run port to port, so only the top's
# own flops are stitched here, in eight bands from the north, each chain
# running east along the upper half of its band and back west below.
proc stitch_top_chains {} {
  global top_chains
  set block [ord::get_db_block]
  set first [expr {[llength [get_ports {scan_in[*]}]] - $top_chains}]

  set located {}
  foreach inst [scan_flops] {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -decreasing -index 2 $located]
  set total [llength $located]

  set lengths {}
  for {set chain 0} {$chain < $top_chains} {incr chain} {
    set band [lrange $located [expr {$chain * $total / $top_chains}] \
      [expr {($chain + 1) * $total / $top_chains - 1}]]
    set middle [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$middle - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $band $middle end]]]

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

stitch_top_chains

estimate_parasitics -placement
buffer_ports -inputs
repair_design
repair_tie_fanout -separation 1 ${tie_low_stem}$primary_tag/L
repair_tie_fanout -separation 1 ${tie_high_stem}$primary_tag/H
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Every endpoint is timed except the macro inputs tied off by the design
# (tile 0's drain_in and the spare write bits of the high drain macro).
proc check_top_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  if {[string trim $log] ne ""} {
    utl::error FLW 81 "check_setup is not clean"
  }
  set open {}
  set tied 0
  foreach endpoint [concat [all_outputs] [all_registers -data_pins] [get_pins -quiet */ENA]] {
    if {[get_property $endpoint slack_max] ne "INF" && [get_property $endpoint slack_min] ne "INF"} {
      continue
    }
    set name [get_full_name $endpoint]
    set iterm [[ord::get_db_block] findITerm $name]
    set driver [expr {$iterm eq "NULL" ? "" : [driver_of [$iterm getNet]]}]
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      incr tied
    } else {
      lappend open $name
    }
  }
  if {[llength $open]} {
    utl::error FLW 82 "[llength $open] endpoints unconstrained, first [lindex $open 0]"
  }
  utl::info FLW 83 "every endpoint constrained but $tied tied-off macro inputs"
}

check_macros
check_vt_limits
check_supplies
check_top_constrained
report_feeder_slices $report_dir/3_place_slices.rpt
report_stage 3_place
save_stage 3_place
