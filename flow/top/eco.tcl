# dot_engine ECO on the routed database: port buffers, clock pin slew,
# design rules and timing, then a fresh detailed route from the guides

source [file join [file dirname [info script]] .. lib openroad.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/top/slices.tcl
source $flow_dir/top/margins.tcl
source $flow_dir/tile/clock.tcl
source $flow_dir/top/clock.tcl
source $flow_dir/top/leads.tcl

open_stage $build_dir/5_route.odb $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
# The routed stage's own extraction, read and not written again: the ECO's
# stamp counts it, so this stage must not rewrite it.
read_stage_parasitics $build_dir/5_route.spef $sdc_file
report_stage 5_2_eco_before
global_route -start_incremental
correct_tile_leads $top_tile_order_step

# The branches' delay buffers may also take the library's delay cells,
# which are slower than BUFx4: on the routed database of 516d9d8 the south
# branch stayed 21 ps early with buffers alone.
set branch_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
rebalance_branches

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

# Clock pins far from their leaf see a slow edge. Their leaf driver is
# copied beside them, on the same inputs, so that they keep their depth in
# the tree. Such wire-bound edges are about as slow at TT as at SS (80.6
# and 85.0 ps at u_drain_buffer.drain_q[79] in release 1.0), and sign-off
# allows 60 ps at TT.
set eco_clock_slew_ps 55.0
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
  set driver [[driver_of [[sta::sta_to_db_pin [lindex $pins 0]] getNet]] getInst]
  copy_driver_beside $driver [lmap pin $pins {sta::sta_to_db_pin $pin}] clock_eco_$count
  utl::info FLW 122 [format "%s copied beside %d slow pins of %s" [$driver getName] [llength $pins] $net]
  incr count
}
utl::info FLW 121 "[dict size $slow] clock nets with slow pins get a copy of their driver"

# design rules and timing
# Routing again from the guides raised slews by up to 14% on trial builds
# (a 159 um net from 0.288 to 0.329 ns), so the repair aims 20% below the
# limit.
repair_design -slew_margin 20

# Hold cells from earlier stages can sit on paths that now fail setup and
# no longer need them: out_ready to used_q carried two HB4 cells (146 ps at
# SS) with 66 ps of hold slack left at FF. A cell goes when the path through
# it keeps 10 ps of hold slack at FF without it.
set eco_hold_keep_ps 10.0
# The hold cells on each failing path are listed first, by name, and
# judged after: a hold query between the readings of a path's points
# stopped OpenSTA with an assertion inside them (signal 6, in the build of
# d0b1f4d), since the search moves the paths that it holds. A path gives up
# at most its first such cell, all are removed by one call, and the hold
# repair below restores what two removals on one path might cost.
set path_cells {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "output" && [string match HB* [get_property $cell ref_name]]} {
      lappend cells [get_full_name $cell]
    }
  }
  lappend path_cells $cells
}
set checked {}
set removable {}
foreach cells $path_cells {
  foreach name $cells {
    if {[lsearch -exact $checked $name] >= 0} {
      continue
    }
    lappend checked $name
    set cell [get_cells $name]
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set input [get_pins -of_objects $cell -filter "direction==input"]
    set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    if {[get_property $output slack_min] - $delay >= $eco_hold_keep_ps} {
      lappend removable $name
      break
    }
  }
}
set unbuffered [llength $removable]
if {$unbuffered} {
  remove_buffers {*}$removable
}
utl::info FLW 123 "$unbuffered hold cells taken off failing setup paths"

# Routing every net again from its guides moved slacks by up to about 14 ps
# on a trial build, so the repairs here aim above zero.
setup_repair [expr {$setup_margin + 10}]
add_tile_hold_margins
hold_repair [expr {$hold_margin + 5}]
remove_tile_hold_margins
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion

# Every signal wire is routed again from its guides.
destroy_signal_wires
route_eco 5_2_eco

# stage checks
check_macros
check_supplies
check_scan_chains {scan_in[*]} {scan_out[*]}
save_stage 5_2_eco
extract_stage_parasitics $build_dir/5_2_eco.spef $sdc_file
check_constrained
report_stage 5_2_eco
