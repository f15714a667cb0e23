# Typical Liberty view of the finished tile, which sign-off needs beside the SS and FF views
source [file join [file dirname [info script]] .. lib openroad.tcl]

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# As for the other views, the port drivers stay out of the arcs, and the
# session loads this one corner only.
proc set_driving_cell {args} {}

set ::clock_tree_built 1
open_stage $build_dir/6_final.odb $sdc_file tt
read_spef -corner tt $build_dir/6_final.spef
write_timing_model -scene tt -library_name ${design}_tt -cell_name $design $view_dir/${design}_tt.lib
