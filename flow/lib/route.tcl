# Detailed route stage of any level
source [file join [file dirname [info script]] openroad.tcl]

open_stage $build_dir/5_1_grt.odb $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

set markers [detailed_route_markers 5_route]

# stage checks
# A failed route is kept under its own name for a look or a patch, since
# make deletes the target of a rule that fails. A level with ECO stages
# keeps its markers instead, so that those stages and sign-off report them.
check_antennas -report_file $report_dir/5_route_antennas.rpt
if {![design_is_routed] || ($markers && !$keep_route_markers)} {
  write_db $build_dir/5_route_failed.odb
  utl::error FLW 81 "$markers routing violations or unrouted nets, see $report_dir/5_route_drc.rpt"
}
if {$markers} {
  utl::warn FLW 82 "$markers routing violations kept, see $report_dir/5_route_drc.rpt"
}
save_stage 5_route

# Extraction drops the router's patches from the session, so it comes after
# the save.
extract_stage_parasitics $build_dir/5_route.spef $sdc_file
report_stage 5_route
