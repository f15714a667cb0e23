# Slice report of a stored tile stage (STAGE, default 3_place)
source [file join [file dirname [info script]] .. lib openroad.tcl]
source $flow_dir/tile/slices.tcl

set stage 3_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_views
read_db $build_dir/$stage.odb
report_slices $report_dir/${stage}_slices.txt
