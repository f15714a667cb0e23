# Final stage of any level: fill, final database, netlist, DEF and parasitics
source [file join [file dirname [info script]] openroad.tcl]
source $flow_dir/lib/scan.tcl

open_stage $build_dir/$final_input_stage.odb $sdc_file
foreach file $final_sources {
  source $file
}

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
check_scan_chains {scan_in[*]} {scan_out[*]}
foreach command $final_checks {
  eval $command
}

save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells ${tap_cell_stem}$primary_tag] $build_dir/6_final.v

extract_stage_parasitics $build_dir/6_final.spef $sdc_file
check_constrained
foreach command $final_reports {
  eval $command
}
report_stage 6_final
