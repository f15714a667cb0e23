# Placement stage of any level
source [file join [file dirname [info script]] openroad.tcl]
source $flow_dir/lib/scan.tcl

open_stage $build_dir/2_floorplan.odb $sdc_file
apply_stage_constraints
foreach file $place_sources {
  source $file
}

# Without a fanout limit the resizer buffers the scan enable as one long
# chain, so the limit makes it build a tree.
set_max_fanout $max_fanout [current_design]

foreach command $pre_place_commands {
  eval $command
}
set padding {}
if {[info exists place_padding]} {
  set padding [list -pad_left $place_padding -pad_right $place_padding]
}
global_placement -density $place_density -timing_driven -routability_driven {*}$padding

foreach command $stitch_commands {
  eval $command
}

# Outputs already leave through the buffers that synthesis put on them, and
# repair_design leaves nets driven by a port alone, so only inputs get one.
estimate_parasitics -placement
buffer_ports -inputs
repair_design
repair_tie_fanout -separation 1 ${tie_low_stem}$primary_tag/L
repair_tie_fanout -separation 1 ${tie_high_stem}$primary_tag/H
setup_repair $setup_margin

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

foreach command $post_place_commands {
  eval $command
}

# stage checks
check_macros
check_vt_limits
check_supplies
check_constrained
check_scan_chains {scan_in[*]} {scan_out[*]}

report_stage 3_place
save_stage 3_place
