# Global route stage of any level, with repair on its parasitics
source [file join [file dirname [info script]] openroad.tcl]
source $flow_dir/lib/scan.tcl

open_stage $build_dir/4_cts.odb $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# A level that allows congestion leaves the gcells still over capacity
# after its extra rounds to detailed routing, up to a limit.
set first_route_options {}
set incremental_route_options {}
if {[info exists congestion_iterations]} {
  set first_route_options [list -allow_congestion -congestion_iterations $congestion_iterations]
  set incremental_route_options -allow_congestion
}
file delete -force $report_dir/5_1_grt_congestion.rpt $report_dir/5_1_grt_congestion_repair.rpt
global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose {*}$first_route_options
count_overflow $report_dir/5_1_grt_congestion.rpt

estimate_parasitics -global_routing
read_clocked_constraints $sdc_file
report_stage 5_1_grt_before_repair

# repair on global route parasitics
# Each round is legalized and the nets that moved are routed again.
repair_design
setup_repair $setup_margin
hold_repair $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_repair.rpt \
  {*}$incremental_route_options
count_overflow $report_dir/5_1_grt_congestion_repair.rpt
estimate_parasitics -global_routing

# antennas
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
if {$antenna_layers} {
  repair_antennas
  check_placement -verbose
} else {
  utl::info FLW 83 "no antenna rules in the technology LEF, antenna repair skipped"
}

# stage checks
check_placement -verbose
global_connect
check_macros
check_vt_limits
check_supplies
check_constrained
check_scan_chains {scan_in[*]} {scan_out[*]}

report_stage 5_1_grt
save_stage 5_1_grt
