# dot_engine clock tree stage: the tree of clock.tcl, then setup and hold
# repair on the propagated clock

source [file join [file dirname [info script]] .. lib openroad.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/top/slices.tcl
source $flow_dir/top/checks.tcl
# the clock buffer helper that the tile's tree uses
source $flow_dir/tile/clock.tcl
source $flow_dir/top/clock.tcl

open_stage $build_dir/3_place.odb $sdc_file
foreach command $scan_enable_commands {
  eval $command
}

# The platform estimates clock wires at 51 ohm/um. The tree is routed on the
# upper layers, so it is estimated near their RC.
lassign $clock_wire_rc resistance capacitance
set_wire_rc -clock -resistance $resistance -capacitance $capacitance

build_top_clock_tree
hang_srams_on_tree
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree from here on.
read_clocked_constraints $sdc_file
foreach command $scan_enable_commands {
  eval $command
}
report_top_clock_tree $report_dir/4_cts_tree.rpt

# setup and hold
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
hold_repair $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# stage checks
check_macros
check_vt_limits
check_supplies
check_top_constrained
check_top_chains

report_stage 4_cts
save_stage 4_cts
