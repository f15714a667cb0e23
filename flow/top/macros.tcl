# tile and SRAM placement, channel blockages and hold-cell room at the SRAM pins

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# SRAM origins go on the M4 track pitch, which puts their pins on tracks.
proc place_fixed {name x y orientation} {
  set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# lowest and highest input pin of an SRAM, in um
proc input_pin_span {name} {
  set low 1e9
  set high -1e9
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set low [expr {min($low, [microns [$box yMin]])}]
      set high [expr {max($high, [microns [$box yMax]])}]
    }
  }
  return [list $low $high]
}

# Soft blockage in front of the pin edge of an SRAM, over the span of its
# input pins and past the rows cut round the macro, so that global
# placement leaves room for hold cells there.
proc reserve_pin_room {name depth} {
  global macro_row_halo
  set inst [[ord::get_db_block] findInst $name]
  lassign [input_pin_span $name] low high
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[microns [$box xMax]] + $macro_row_halo}]
    set x1 [expr {$x0 + $depth}]
  } else {
    set x1 [expr {[microns [$box xMin]] - $macro_row_halo}]
    set x0 [expr {$x1 - $depth}]
  }
  create_blockage -region [list $x0 [expr {$low - 0.54}] $x1 [expr {$high + 0.54}]] -soft
}

# tiles, stacked on the east side from tile 0 at the north
for {set tile 0} {$tile < 8} {incr tile} {
  place_fixed u_tile_$tile $tile_x [expr {$tile_y0 - $tile * $tile_pitch}] R0
}

# Channels between tiles carry only the hops' wires.
for {set tile 0} {$tile < 7} {incr tile} {
  set y1 [expr {$tile_y0 - $tile * $tile_pitch}]
  set y0 [expr {$y1 - $tile_pitch + $tile_height}]
  create_blockage -region [list $tile_x $y0 [expr {$tile_x + $tile_width}] $y1]
}

# Input SRAMs, stacked down the west edge from the north, pins to the east.
# Each half of the block register muxes one group's two banks, so a group's
# banks sit next to each other and their read data meets between them.
proc group_then_bank {a b} {
  regexp {g_bank\\?\[(\d)\\?\].*g_group\\?\[(\d)\\?\]} $a - bank_a group_a
  regexp {g_bank\\?\[(\d)\\?\].*g_group\\?\[(\d)\\?\]} $b - bank_b group_b
  return [expr {$group_a != $group_b ? $group_a - $group_b : $bank_a - $bank_b}]
}
set input_srams [lsort -command group_then_bank [instances_of fakeram_256x128]]
set y [expr {floor(($core_y1 - $input_sram_height) / 0.048) * 0.048}]
foreach name $input_srams {
  place_fixed $name $core_x0 $y MY
  reserve_pin_room $name $input_sram_halo
  set y [expr {$y - $input_sram_height - $input_sram_gap}]
}

# South band. The drain buffer's two macros face each other under tile 7
# with the compaction between them, and the output ring sits at the west
# end with its pins towards the packer.
foreach name [instances_of fakeram7_64x256] {
  switch -glob $name {
    *u_drain_buffer*u_low* { set drain_low $name }
    *u_drain_buffer*u_high* { set drain_high $name }
    default { set ring $name }
  }
}
set drain_high_x [expr {floor(($core_x1 - $output_sram_width) / $site_width) * $site_width}]
set drain_low_x [expr {$drain_high_x - $compaction_band - 2 * ($output_sram_halo + $macro_row_halo) - $output_sram_width}]
place_fixed $ring $core_x0 $core_y0 MY
place_fixed $drain_low [snap_up $drain_low_x $site_width] $core_y0 MY
place_fixed $drain_high $drain_high_x $core_y0 R0
foreach name [list $ring $drain_low $drain_high] {
  reserve_pin_room $name $output_sram_halo
}
