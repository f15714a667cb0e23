# dot_engine pins, west edge on M6 and south edge on M5

proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins go on tracks, evenly from one end of a stretch of edge to the other.
proc spread_pins {names edge from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    if {$edge eq "west"} {
      set y [expr {round(($along - 0.016) / 0.064) * 0.064 + 0.016}]
      place_pin -pin_name $name -layer M6 -location [list 0.15 $y] -pin_size {0.3 0.032}
    } else {
      set x [expr {round(($along - 0.012) / 0.048) * 0.048 + 0.012}]
      place_pin -pin_name $name -layer M5 -location [list $x 0.15] -pin_size {0.024 0.3}
    }
    incr index
  }
}

proc inst_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# west stream beside the write pins of the northern input SRAM
lassign [input_pin_span [lindex $input_srams 0]] low high
set west_stream [concat [bus in_data 0 127] in_valid in_last in_ready in_error]
spread_pins $west_stream west $low $high

# each tile's chains level with the foot of the tile, clear of the stream
set scan_ports [llength [get_ports {scan_in[*]}]]
set tile_chains [expr {($scan_ports - $top_chains) / 8}]
for {set tile 0} {$tile < 8} {incr tile} {
  lassign [inst_box u_tile_$tile] - tile_bottom
  set first [expr {$tile_chains * $tile}]
  set last [expr {$first + $tile_chains - 1}]
  set chains [concat [bus scan_in $first $last] [bus scan_out $first $last]]
  spread_pins $chains west [expr {$tile_bottom + 1}] [expr {$tile_bottom + 9}]
}

# Scan enable fans out to every flop of the die, so it enters at mid height,
# level with the middle of tile 4. The reset pin beside it puts the reset
# pin register nearer to out_valid at the south edge than to in_ready at the
# north end, as their budgets ask.
lassign [inst_box u_tile_4] - tile_bottom - tile_top
set middle [expr {($tile_bottom + $tile_top) / 2}]
spread_pins {scan_en rst_n} west $middle [expr {$middle + 1}]

# the top's own chains below the SRAM stack
set first [expr {$scan_ports - $top_chains}]
set last [expr {$scan_ports - 1}]
set top_chain_pins [concat [bus scan_in $first $last] [bus scan_out $first $last]]
lassign [inst_box [lindex $input_srams end]] - stack_y0
spread_pins $top_chain_pins west [expr {$core_y0 + $south_band + 2}] [expr {$stack_y0 - 2}]

# clock at the south-west corner
spread_pins clk south [expr {$core_x0 + 1}] [expr {$core_x0 + 1}]

# south stream between the output ring and the drain buffer, where the
# output interface sits
lassign [inst_box $ring] - - ring_x1
lassign [inst_box $drain_low] drain_x0
set south_stream [concat [bus out_data 0 255] [bus out_tag 0 15] out_valid out_last out_ready]
spread_pins $south_stream south [expr {$ring_x1 + 1}] [expr {$drain_x0 - 1}]
