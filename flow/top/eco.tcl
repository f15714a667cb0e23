# dot_engine ECO on the routed database: port buffers, clock pin slew,
# design rules and timing, then a fresh detailed route from the guides

source [file join [file dirname [info script]] .. lib openroad.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/top/slices.tcl
source $flow_dir/top/checks.tcl
source $flow_dir/tile/clock.tcl
source $flow_dir/top/clock.tcl

open_stage $build_dir/5_route.odb $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_stage_parasitics $build_dir/5_route.spef $sdc_file
foreach command $scan_enable_commands {
  eval $command
}
report_stage 5_2_eco_before
global_route -start_incremental

# The tiles' scan_out pins drive the top's ports straight, and every port
# that switches needs a buffer of its own.
set eco_port_buffer BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
set buffered 0
foreach port [ports_by_name {scan_out[*]}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set driver [driver_of $net]
  if {$driver ne "" && [[[$driver getInst] getMaster] isBlock]} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $eco_port_buffer \
      -buffer_name scan_out_buffer_$buffered -net_name scan_out_buffer_${buffered}_net
    incr buffered
  }
}
utl::info FLW 120 "$buffered scan outputs buffered"

# Clock pins far from their leaf see a slow edge. Each such group of pins
# on one net gets a buffer of its own beside them. Sign-off allows 60 ps at
# TT, which the leaves meet up to about 120 ps at SS.
set eco_clock_slew_ps 120.0
set eco_clock_buffer BUFx8_ASAP7_75t_L
set slow {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "dot_tile" ||
      [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $eco_clock_slew_ps} {
    dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set count 0
dict for {net pins} $slow {
  set points [lmap pin $pins {iterm_centre [sta::sta_to_db_pin $pin]}]
  lassign [centre_of $points] x y
  insert_buffer -net [get_nets $net] -load_pins $pins -buffer_cell $eco_clock_buffer \
    -location [list $x $y] -buffer_name clock_eco_$count -net_name clock_eco_${count}_net
  incr count
}
utl::info FLW 121 "[dict size $slow] clock nets with slow pins get a buffer each"

# design rules and timing
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
hold_repair $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion

# Every signal wire is routed again from its guides.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::teeStringBegin
detailed_route -output_drc $report_dir/5_2_eco_drc.rpt -verbose 1
set log [utl::teeStringEnd]
set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
if {![llength $counts]} {
  utl::error FLW 80 "no violation count found in the router's log"
}
if {![design_is_routed]} {
  utl::error FLW 81 "unrouted nets, see $report_dir/5_2_eco_drc.rpt"
}
if {[lindex $counts end]} {
  utl::warn FLW 82 "[lindex $counts end] routing violations kept, see $report_dir/5_2_eco_drc.rpt"
}

# stage checks
check_macros
check_supplies
check_top_chains
save_stage 5_2_eco
extract_stage_parasitics $build_dir/5_2_eco.spef $sdc_file
foreach command $scan_enable_commands {
  eval $command
}
check_top_constrained
report_stage 5_2_eco
