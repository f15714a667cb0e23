# Clock tree stage of any level
source [file join [file dirname [info script]] openroad.tcl]
source $flow_dir/lib/scan.tcl

open_stage $build_dir/3_place.odb $sdc_file
foreach file $cts_sources {
  source $file
}

# The platform estimates clock wires at 51 ohm/um. The tree is routed on the
# upper layers, so it is estimated with the RC of its layer.
set_wire_rc -clock -layer $clock_wire_layer

# clock tree
foreach command $clock_tree_commands {
  eval $command
}
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree from here on.
read_clocked_constraints $sdc_file
report_clock_tree $report_dir/4_cts_tree.rpt

# setup and hold
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
hold_repair $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# stage checks
check_vt_limits
check_supplies
check_constrained
check_scan_chains {scan_in[*]} {scan_out[*]}

report_stage 4_cts
save_stage 4_cts
