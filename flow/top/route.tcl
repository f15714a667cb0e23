# dot_engine detailed route

source [file join [file dirname [info script]] .. lib openroad.tcl]

open_stage $build_dir/5_1_grt.odb $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

set markers [detailed_route_markers 5_route]

# stage checks
# A database with markers is kept, so that the later stages and sign-off
# run and report them.
check_antennas -report_file $report_dir/5_route_antennas.rpt
if {![design_is_routed]} {
  write_db $build_dir/5_route_failed.odb
  utl::error FLW 81 "unrouted nets, see $report_dir/5_route_drc.rpt"
}
if {$markers} {
  utl::warn FLW 82 "$markers routing violations kept, see $report_dir/5_route_drc.rpt"
}
save_stage 5_route

# Extraction drops the router's patches from the session, so it comes after
# the save.
extract_stage_parasitics $build_dir/5_route.spef $sdc_file
foreach command $scan_enable_commands {
  eval $command
}
report_stage 5_route
