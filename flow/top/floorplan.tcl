# dot_engine floorplan: die, tiles and SRAMs, rows, pins, power grid, scan flops

source [file join [file dirname [info script]] .. lib openroad.tcl]
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl

read_views
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $sdc_file
set_analysis

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

lassign [master_size dot_tile] tile_width tile_height
lassign [master_size fakeram_256x128] input_sram_width input_sram_height
lassign [master_size fakeram7_64x256] output_sram_width output_sram_height

# The tile origin sits on a grid common to the sites and the M4 to M7
# tracks, so the tile's own pins stay on the top's tracks.
set tile_grid_x 1.728
set tile_grid_y 0.192

# width: input SRAM column, west band, tiles; height: south band, tile
# stack, north band
set core_x0 $core_margin
set core_y0 $core_margin
set tile_x [snap_up [expr {$core_x0 + $input_sram_width + $west_band}] $tile_grid_x]
set core_x1 [snap_up [expr {$tile_x + $tile_width}] $site_width]
set core_width [expr {$core_x1 - $core_x0}]

# The south band takes the area that the utilization target still needs
# once the west column, the tile stack and the north band are fixed, but
# never less than its macros and a strip of rows above them.
set tile_pitch [snap_up [expr {$tile_height + $tile_channel}] $tile_grid_y]
set stack_height [expr {7 * $tile_pitch + $tile_height}]
set macro_area [expr {8 * $tile_width * $tile_height \
  + 4 * $input_sram_width * $input_sram_height + 3 * $output_sram_width * $output_sram_height}]
set cell_area [expr {[planned_cell_area] - $macro_area}]
set channel_area [expr {7 * ($tile_pitch - $tile_height) * $tile_width}]
set needed_height [expr {($cell_area / $core_utilization + $macro_area + $channel_area) / $core_width}]
set south_band [expr {max($south_band, $needed_height - $north_band - $stack_height)}]

set tile_y7 [snap_up [expr {$core_y0 + $south_band}] $tile_grid_y]
set tile_y0 [expr {$tile_y7 + 7 * $tile_pitch}]
set core_y1 [expr {$core_y0 + [snap_up [expr {$tile_y0 + $tile_height + $north_band - $core_y0}] $row_height]}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
set free_area [expr {$core_width * ($core_y1 - $core_y0) - $macro_area - $channel_area}]
utl::info FLW 60 [format "cell area %.1f um2, south band %.2f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area [expr {$tile_y7 - $core_y0}] $die_x1 $die_y1 [expr {100 * $cell_area / $free_area}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_script

source $flow_dir/top/macros.tcl

# Rows are cut round every macro. Half a channel above and below each tile
# takes the channel rows away completely.
tapcell -distance 25 \
  -tapcell_master ${tap_cell_stem}$primary_tag \
  -endcap_master ${tap_cell_stem}$primary_tag \
  -halo_width_x $macro_row_halo \
  -halo_width_y [expr {($tile_pitch - $tile_height) / 2 + 0.1}]

source $flow_dir/top/pins.tcl
source $flow_dir/top/pdn.tcl

swap_scan_flops scan_en

report_stage 2_floorplan
save_stage 2_floorplan
