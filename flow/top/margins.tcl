# dot_engine hold margins for the repairs on the routed database

# The tile's views carry no OCV derate, so hold across a tile's edge read
# 7 to 16 ps better at this level than in flat timing in release 1.2. Hold
# repair sees that much more uncertainty at the tiles' clock pins and at the
# registers that the tiles drive. Sign-off's SDC is not changed. The margins
# are taken off again before the stage's own report.
set tile_capture_hold_margin 15.0
set tile_launch_hold_margin 10.0
proc sdc_hold_uncertainty {} {
  global sdc_file
  set stream [open $sdc_file]
  set text [read $stream]
  close $stream
  if {![regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[get_clocks clk\]} $text -> value]} {
    utl::error FLW 127 "no hold uncertainty on clk in $sdc_file"
  }
  return $value
}

proc add_tile_hold_margins {} {
  global tile_capture_hold_margin tile_launch_hold_margin tile_margin_pins
  set uncertainty [sdc_hold_uncertainty]
  set tiles [get_cells -filter "ref_name==dot_tile" *]
  set outputs [get_pins -of_objects $tiles -filter "direction==output"]
  set registers [get_cells -of_objects [get_fanout -from $outputs -endpoints_only -flat] \
    -filter "ref_name!=dot_tile"]
  set captures [get_pins -of_objects $registers -filter "is_register_clock==1"]
  set tile_pins [get_pins -of_objects $tiles -filter "name==clk"]
  set_clock_uncertainty -hold [expr {$uncertainty + $tile_launch_hold_margin}] $captures
  set_clock_uncertainty -hold [expr {$uncertainty + $tile_capture_hold_margin}] $tile_pins
  set tile_margin_pins [concat $captures $tile_pins]
  utl::info FLW 125 "hold margins at [llength $tiles] tile clock pins and [llength $captures] registers after the tiles"
}

# Reading the SDC again does not clear an uncertainty on a pin.
proc remove_tile_hold_margins {} {
  global tile_margin_pins
  unset_clock_uncertainty -hold $tile_margin_pins
}
