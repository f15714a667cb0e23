# Abstract of a finished level for the level above: LEF, or Liberty at one corner
source [file join [file dirname [info script]] openroad.tcl]

set view $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir

if {$view eq "lef"} {
  read_views ss
  read_db $build_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# write_timing_model folds the port drivers into every arc, which the level
# above then counts twice, so the views are timed without them. One corner
# a session, because with both loaded the FF view takes the SS clock-to-output.
proc set_driving_cell {args} {}

set ::clock_tree_built 1
open_stage $build_dir/6_final.odb $sdc_file $view
read_spef -corner $view $build_dir/6_final.spef
write_timing_model -scene $view -library_name ${design}_$view -cell_name $design \
  $view_dir/${design}_$view.lib
