# dot_engine global route, with repair on its parasitics

source [file join [file dirname [info script]] .. lib openroad.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/top/slices.tcl
source $flow_dir/top/checks.tcl

# gcells over capacity, from the router's congestion report
# The router writes no report when nothing is congested, so each report is
# deleted before its route.
proc count_overflow {report} {
  if {![file exists $report]} {
    utl::info FLW 118 "no congested gcell left by global routing"
    return
  }
  set stream [open $report]
  set count [regexp -all {violation type} [read $stream]]
  close $stream
  if {$count > 500} {
    utl::error FLW 117 "$count congested gcells left by global routing"
  }
  utl::info FLW 118 "$count congested gcells left by global routing"
}

open_stage $build_dir/4_cts.odb $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# A few gcells in the west band, where the input SRAMs' read data runs
# down to its muxes, stay over capacity through every extra round, so the
# router stops after 20 and leaves them to detailed routing.
file delete -force $report_dir/5_1_grt_congestion.rpt $report_dir/5_1_grt_congestion_repair.rpt
global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose \
  -allow_congestion -congestion_iterations 20
count_overflow $report_dir/5_1_grt_congestion.rpt

estimate_parasitics -global_routing
read_clocked_constraints $sdc_file
foreach command $scan_enable_commands {
  eval $command
}
report_stage 5_1_grt_before_repair

# repair on global route parasitics
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
hold_repair $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_repair.rpt \
  -allow_congestion
count_overflow $report_dir/5_1_grt_congestion_repair.rpt
estimate_parasitics -global_routing

# stage checks
check_placement -verbose
global_connect
check_macros
check_vt_limits
check_supplies
check_top_constrained
check_top_chains

report_stage 5_1_grt
save_stage 5_1_grt
