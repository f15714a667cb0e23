# Clock tree stage of any level
source [file join [file dirname [info script]] openroad.tcl]
source $flow_dir/lib/scan.tcl

open_stage $build_dir/3_place.odb $sdc_file
apply_stage_constraints
foreach file $cts_sources {
  source $file
}

# The platform estimates clock wires at 51 ohm/um. The tree is routed on the
# upper layers, so it is estimated with the RC of its layer, or with the
# level's own RC where its wires change layer.
if {[info exists clock_wire_rc]} {
  lassign $clock_wire_rc resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
} else {
  set_wire_rc -clock -layer $clock_wire_layer
}

# clock tree
foreach command $clock_tree_commands {
  eval $command
}
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree from here on.
read_clocked_constraints $sdc_file
$clock_tree_report $report_dir/4_cts_tree.rpt

# setup and hold
setup_repair $setup_margin
hold_repair $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# stage checks
check_macros
check_vt_limits
check_supplies
check_constrained
check_scan_chains {scan_in[*]} {scan_out[*]}

report_stage 4_cts
save_stage 4_cts
