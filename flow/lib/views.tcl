# Abstract of a level for the level above: LEF, or Liberty at one corner
source [file join [file dirname [info script]] openroad.tcl]

# The final views come from the routed level with its SPEF. CI's early
# abstract comes from the placed level (VIEW_STAGE=3_place) on estimated
# parasitics and an ideal clock.
set view $::env(VIEW)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set view_dir $build_dir/[expr {[info exists ::env(VIEW_FOLDER)] ? $::env(VIEW_FOLDER) : "views"}]
file mkdir $view_dir

if {$view eq "lef"} {
  read_views ss
  read_db $build_dir/$stage.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# write_timing_model folds the port drivers into every arc, which the level
# above then counts twice, so the views are timed without them. One corner
# a session, because with both loaded the FF view takes the SS clock-to-output.
proc set_driving_cell {args} {}

if {$stage eq "6_final"} {
  set ::clock_tree_built 1
  open_stage $build_dir/$stage.odb $sdc_file $view
  read_spef -corner $view $build_dir/$stage.spef
} else {
  open_stage $build_dir/$stage.odb $sdc_file $view
  estimate_parasitics -placement
}
write_timing_model -scene $view -library_name ${design}_$view -cell_name $design \
  $view_dir/${design}_$view.lib
