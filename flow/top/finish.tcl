# dot_engine final stage: fill, final database, netlist, DEF and parasitics

source [file join [file dirname [info script]] .. lib openroad.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/top/slices.tcl
source $flow_dir/top/checks.tcl
source $flow_dir/tile/clock.tcl
source $flow_dir/top/clock.tcl

open_stage $build_dir/5_3_touch.odb $sdc_file

# Plain fill in every Vt used, because decap cells added after routing can
# break the spacing to wires that are already there.
set fill_cells {}
foreach vt $synth_vts {
  foreach stem $fill_cell_stems {
    lappend fill_cells $stem[dict get $vt_suffix $vt]
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# stage checks
check_supplies
check_top_chains

save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells ${tap_cell_stem}$primary_tag] $build_dir/6_final.v

extract_stage_parasitics $build_dir/6_final.spef $sdc_file
foreach command $scan_enable_commands {
  eval $command
}
check_top_constrained
report_top_clock_tree $report_dir/6_final_tree.rpt
report_stage 6_final
