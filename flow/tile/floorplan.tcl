# dot_tile floorplan: core size, pins, taps, power grid, scan flops
source [file join [file dirname [info script]] .. lib openroad.tcl]
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/tile/slices.tcl

read_views
read_verilog $build_dir/1_synth.v
link_design $design
set_dont_use_cells
read_constraints $sdc_file
set_analysis

# core size
set columns [tile_columns]
set rows [tile_rows]
set cell_area [planned_cell_area]
set core_area [expr {$cell_area / $core_utilization}]
set slice_step [expr {$site_width * 8}]
set slice_width [expr {ceil(sqrt($core_area * $core_aspect) / $columns / $slice_step) * $slice_step}]
set core_width [expr {$columns * $slice_width}]
set pe_step [expr {2 * $row_height}]
set core_height [expr {$rows * ceil($core_area / $core_width / $rows / $pe_step) * $pe_step}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
utl::info FLW 50 [format "cell area %.1f um2, core %.3f x %.3f um, slice %.3f um" \
  $cell_area $core_width $core_height $slice_width]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $tracks_script

insert_taps
build_power_grid M6

# north and south pins
# Bit i of a column bus sits over the flop column of that bit, at the same x
# on both edges, on M5 tracks that keep clear of the M5 straps.
set pin_depth 0.12
set strap_ranges [supply_ranges M5 0.06]
for {set column 0} {$column < $columns} {incr column} {
  for {set position 0} {$position < $flop_columns} {incr position} {
    set pairs {}
    foreach {register bit} [column_bits $position] {
      switch $register {
        b_valid {
          lappend pairs "col_in_valid\[$column\]" "col_out_valid\[$column\]"
        }
        b_data {
          set index [expr {8 * $column + $bit}]
          lappend pairs "col_in_data\[$index\]" "col_out_data\[$index\]"
        }
        drain {
          set index [expr {32 * $column + $bit}]
          lappend pairs "drain_in\[$index\]" "drain_out\[$index\]"
        }
      }
    }
    lassign [flop_column_x $column $position] lower upper
    set tracks [spread [free_tracks M5 $lower $upper $strap_ranges] [expr {[llength $pairs] / 2}]]
    foreach {north south} $pairs x $tracks {
      place_pin -pin_name $north -layer M5 -pin_size [list 0.024 $pin_depth] \
        -location [list $x [expr {$die_height - $pin_depth / 2}]]
      place_pin -pin_name $south -layer M5 -pin_size [list 0.024 $pin_depth] \
        -location [list $x [expr {$pin_depth / 2}]]
    }
  }
}

# west pins
# Row pins sit level with their row's a_* flops and scan pair k level with
# chain k. The clock sits at mid height, the same on every tile.
set wanted {}
lassign [core_box] core_lx core_ly core_ux core_uy
for {set row 0} {$row < $rows} {incr row} {
  lassign [pe_y $row] lower upper
  set centre [expr {$upper - 0.2 * ($upper - $lower)}]
  set names [list "row_valid\[$row\]" "row_first\[$row\]" "row_last\[$row\]"]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "row_data\[[expr {8 * $row + $bit}]\]"
  }
  foreach name $names {
    lappend wanted [list $name $centre]
  }
}
foreach name {clk rst_n drain_shift scan_en} {
  lappend wanted [list $name [expr {$die_height / 2}]]
}
set chains [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set centre [expr {$core_uy - ($chain + 0.5) * ($core_uy - $core_ly) / $chains}]
  lappend wanted [list "scan_in\[$chain\]" $centre] [list "scan_out\[$chain\]" $centre]
}

# nearest free M4 track, two tracks apart
set tracks [row_tracks M4 $core_ly $core_uy]
set taken {}
foreach entry [lsort -real -index 1 $wanted] {
  lassign $entry name y
  set best ""
  foreach track $tracks {
    set clear 1
    foreach used $taken {
      if {abs($track - $used) < 0.09} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($track - $y) < abs($best - $y))} {
      set best $track
    }
  }
  if {$best eq ""} {
    utl::error FLW 51 "no M4 track left for $name"
  }
  lappend taken $best
  place_pin -pin_name $name -layer M4 -pin_size [list $pin_depth 0.024] \
    -location [list [expr {$pin_depth / 2}] $best]
}

# pin check
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 52 "pins left unplaced: [join $unplaced]"
}

swap_scan_flops scan_en
global_connect

report_stage 2_floorplan
save_stage 2_floorplan
