# Early abstract of the placed tile (LEF and Liberty at one corner), so the top can be placed before the tile is routed
source [file join [file dirname [info script]] .. lib openroad.tcl]

set view $::env(VIEW)
set view_dir $build_dir/abstract
file mkdir $view_dir

if {$view eq "lef"} {
  read_views ss
  read_db $build_dir/3_place.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# As for the final views, the port drivers stay out of the arcs and the
# session loads one corner only. The clock is ideal, so the arcs leave out
# the tile's clock tree.
proc set_driving_cell {args} {}

open_stage $build_dir/3_place.odb $sdc_file $view
estimate_parasitics -placement
write_timing_model -scene $view -library_name ${design}_$view -cell_name $design \
  $view_dir/${design}_$view.lib
