# dot_engine hold margins for the repairs on the routed database

# The tile's views carry no OCV derate, so hold across a tile's edge read
# 7 to 16 ps better at this level than in flat timing in release 1.2. Hold
# repair sees that much more uncertainty at the tiles' clock pins and at the
# registers that the tiles drive. Sign-off's SDC is not changed, and its
# hold uncertainty is 8 ps.
set sdc_hold_uncertainty 8.0
set tile_capture_hold_margin 15.0
set tile_launch_hold_margin 10.0
proc add_tile_hold_margins {} {
  global sdc_hold_uncertainty tile_capture_hold_margin tile_launch_hold_margin
  set tiles [get_cells -filter "ref_name==dot_tile" *]
  set outputs [get_pins -of_objects $tiles -filter "direction==output"]
  set registers [get_cells -of_objects [get_fanout -from $outputs -endpoints_only -flat] \
    -filter "ref_name!=dot_tile"]
  set captures [get_pins -of_objects $registers -filter "is_register_clock==1"]
  set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $tile_launch_hold_margin}] $captures
  set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $tile_capture_hold_margin}] \
    [get_pins -of_objects $tiles -filter "name==clk"]
  utl::info FLW 125 "hold margins at [llength $tiles] tile clock pins and [llength $captures] registers after the tiles"
}
