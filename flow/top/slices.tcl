# Feeder slices of dot_engine: skew registers traced from the tile pins, placed by script

proc to_microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc to_dbu {value} {
  return [expr {int(round($value * [[ord::get_db_tech] getDbUnitsPerMicron]))}]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Up to depth flops behind a net, the nearest first.
proc registers_behind {net depth} {
  set found {}
  while {[llength $found] < $depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      BUF* - INV* - HB* {
        set net [[$inst findITerm A] getNet]
      }
      SDFH* - DFF* {
        lappend found $inst
        set net [[$inst findITerm D] getNet]
      }
      default {
        break
      }
    }
  }
  return $found
}

proc pin_box {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_centre {inst pin} {
  lassign [pin_box $inst $pin] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# West edge of the free band at a height range: the core edge, or the hold
# cell room in front of an input SRAM beside it.
proc west_limit {y0 y1} {
  global input_sram_halo macro_row_halo
  set block [ord::get_db_block]
  set limit [[$block getCoreArea] xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] > $y0 && [$box yMin] < $y1} {
      set limit [expr {max($limit, [$box xMax] + [to_dbu [expr {$input_sram_halo + $macro_row_halo}]])}]
    }
  }
  return $limit
}

# Every slice as {name box chains}, box in dbu and each chain as
# {target_x target_y flop ...} with the flop next to the pin first.
proc feeder_slices {} {
  global macro_row_halo tile_channel
  set block [ord::get_db_block]
  set core_top [[$block getCoreArea] yMax]
  set halo [to_dbu $macro_row_halo]
  set columns 0
  while {[[$block findInst u_tile_0] findITerm "col_in_valid\[$columns\]"] ne "NULL"} {
    incr columns
  }
  set slices {}

  # column feeder, above tile 0
  set tile [$block findInst u_tile_0]
  set tile_box [$tile getBBox]
  set floor [expr {[$tile_box yMax] + [to_dbu [expr {$tile_channel / 2}]]}]
  set spans {}
  for {set column 0} {$column < $columns} {incr column} {
    set pins [list "col_in_valid\[$column\]"]
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend pins "col_in_data\[[expr {8 * $column + $bit}]\]"
    }
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend pins "drain_in\[[expr {32 * $column + $bit}]\]"
    }
    set low 1e12
    set high -1e12
    foreach pin $pins {
      lassign [pin_box $tile $pin] x0 - x1
      set low [expr {min($low, $x0)}]
      set high [expr {max($high, $x1)}]
    }
    lappend spans [list $low $high]
  }
  for {set column 0} {$column < $columns} {incr column} {
    lassign [lindex $spans $column] low high
    set x0 [expr {$column == 0 ? [$tile_box xMin] : ([lindex $spans $column-1 1] + $low) / 2}]
    set x1 [expr {$column == $columns - 1 ? [$tile_box xMax] : ($high + [lindex $spans $column+1 0]) / 2}]
    set chains {}
    for {set bit 0} {$bit < 8} {incr bit} {
      set pin "col_in_data\[[expr {8 * $column + $bit}]\]"
      lassign [pin_centre $tile $pin] x -
      lappend chains [concat $x $floor [registers_behind [[$tile findITerm $pin] getNet] [expr {$column + 1}]]]
    }
    lassign [pin_centre $tile "col_in_valid\[$column\]"] x -
    lappend chains [concat $x $floor [registers_behind [[$tile findITerm "col_in_valid\[$column\]"] getNet] 1]]
    lappend slices [list column_$column [list $x0 $floor $x1 $core_top] $chains]
  }

  # row feeder, west of each tile, two rows a tile
  for {set tile_index 0} {$tile_index < 8} {incr tile_index} {
    set tile [$block findInst u_tile_$tile_index]
    set tile_box [$tile getBBox]
    set middle [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}]
    set east [expr {[$tile_box xMin] - $halo}]
    for {set local 0} {$local < 2} {incr local} {
      set row [expr {2 * $tile_index + $local}]
      lassign [pin_centre $tile "row_valid\[$local\]"] - pin_y
      if {$pin_y >= $middle} {
        set y0 $middle
        set y1 [$tile_box yMax]
      } else {
        set y0 [$tile_box yMin]
        set y1 $middle
      }
      set chains {}
      for {set bit 0} {$bit < 8} {incr bit} {
        set pin "row_data\[[expr {8 * $local + $bit}]\]"
        lassign [pin_centre $tile $pin] - y
        lappend chains [concat $east $y [registers_behind [[$tile findITerm $pin] getNet] [expr {$row + 1}]]]
      }
      foreach tag {row_valid row_first row_last} {
        set pin "$tag\[$local\]"
        lassign [pin_centre $tile $pin] - y
        lappend chains [concat $east $y [registers_behind [[$tile findITerm $pin] getNet] 1]]
      }
      lappend slices [list row_$row [list [west_limit $y0 $y1] $y0 $east $y1] $chains]
    }
  }
  return $slices
}

# Nearest free site to a target inside a box, over every row the box
# holds. occupied is a dict of row y to {x0 x1} spans.
proc nearest_site {occupied rows box x y width} {
  global row_height
  lassign $box bx0 by0 bx1 by1
  set best ""
  set best_cost 1e12
  foreach entry $rows {
    lassign $entry row_y row_x0 row_x1 site
    if {$row_y < $by0 || $row_y + [to_dbu $row_height] > $by1} {
      continue
    }
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_cost} {
      continue
    }
    set low [expr {max($bx0, $row_x0)}]
    set high [expr {min($bx1, $row_x1) - $width}]
    if {$high < $low} {
      continue
    }
    set start [expr {$row_x0 + (max($low, min($high, $x - $width / 2)) - $row_x0) / $site * $site}]
    for {set step 0} {$step * $site <= $high - $low} {incr step} {
      set found ""
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < $low || $candidate > $high} {
          continue
        }
        set clear 1
        foreach span [dict get $occupied $row_y] {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set found $candidate
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {abs($found + $width / 2 - $x) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $found $row_y]
        }
        break
      }
    }
  }
  return $best
}

# Rows as {y x0 x1 site}, the spans that placed cells take in each row, and
# the orientation of each row.
proc site_map {} {
  global row_height
  set block [ord::get_db_block]
  set rows {}
  set occupied {}
  set orient_by_y {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    lappend rows [list $y [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    dict set orient_by_y $y [$row getOrient]
    if {![dict exists $occupied $y]} {
      dict set occupied $y {}
    }
  }
  set row_step [to_dbu $row_height]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
      if {[dict exists $occupied $y]} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [list $rows $occupied $orient_by_y]
}

# Places every traced register in its slice, FIRM, nearest to the pin it
# feeds. Stage after stage steps away from the pin by one flop pitch.
proc place_feeder_registers {} {
  global row_height
  set block [ord::get_db_block]
  lassign [site_map] rows occupied orient_by_y
  set row_step [to_dbu $row_height]

  set placed 0
  set short {}
  set owner {}
  foreach slice [feeder_slices] {
    lassign $slice name box chains
    set vertical [string match column_* $name]
    foreach chain $chains {
      set flops [lrange $chain 2 end]
      set stage 0
      foreach inst $flops {
        if {[dict exists $owner $inst]} {
          incr stage
          continue
        }
        dict set owner $inst $name
        set width [[$inst getMaster] getWidth]
        set pitch [expr {$vertical ? 2 * $row_step : 5 * $width / 4}]
        if {$vertical} {
          set x [lindex $chain 0]
          set y [expr {[lindex $chain 1] + $stage * $pitch}]
        } else {
          set x [expr {[lindex $chain 0] - $stage * $pitch - $width / 2}]
          set y [lindex $chain 1]
        }
        set site [nearest_site $occupied $rows $box $x $y $width]
        if {$site eq ""} {
          utl::error FLW 70 "no free site in slice $name for [$inst getName]"
        }
        lassign $site x y
        $inst setOrient [dict get $orient_by_y $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend occupied $y [list $x [expr {$x + $width}]]
        incr stage
        incr placed
      }
    }
    set expected [expected_registers $name]
    set traced [llength [concat {*}[lmap chain $chains {lrange $chain 2 end}]]]
    if {$traced != $expected} {
      lappend short "$name $traced/$expected"
    }
  }
  if {[llength $short]} {
    utl::error FLW 71 "slices with registers missing from their chains: [join $short {, }]"
  }
  utl::info FLW 72 "placed $placed feeder registers in their slices"
  return $placed
}

# Column c has c + 1 stages of 8 data bits and its valid, row r has r + 1
# stages of 8 data bits and its three tags.
proc expected_registers {name} {
  lassign [split $name _] kind index
  if {$kind eq "column"} {
    return [expr {8 * ($index + 1) + 1}]
  }
  return [expr {8 * ($index + 1) + 3}]
}

# Lists every traced register with its place and fails when one lies outside
# its slice, or when a slice has fewer registers than its stages need. A
# register that synthesis shared between two slices belongs to the first.
proc report_feeder_slices {file} {
  set stream [open $file w]
  puts $stream [format "%-10s %-72s %9s %9s  %s" slice register x_um y_um status]
  set outside 0
  set listed 0
  set short {}
  set owner {}
  foreach slice [feeder_slices] {
    lassign $slice name box chains
    lassign $box x0 y0 x1 y1
    set count 0
    foreach chain $chains {
      foreach inst [lrange $chain 2 end] {
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        set status inside
        if {[dict exists $owner $inst]} {
          set status "shared with [dict get $owner $inst]"
        } elseif {![$inst isPlaced] || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
          set status OUTSIDE
          incr outside
        }
        if {![dict exists $owner $inst]} {
          dict set owner $inst $name
        }
        puts $stream [format "%-10s %-72s %9.3f %9.3f  %s" $name [$inst getName] \
          [to_microns $x] [to_microns $y] $status]
        incr count
      }
    }
    if {$count != [expected_registers $name]} {
      lappend short "$name $count/[expected_registers $name]"
    }
    incr listed $count
  }
  puts $stream "$listed registers listed, $outside outside their slice"
  if {[llength $short]} {
    puts $stream "slices short of registers: [join $short {, }]"
  }
  close $stream
  if {$listed == 0} {
    utl::error FLW 73 "no feeder register found to check"
  }
  if {$outside || [llength $short]} {
    utl::error FLW 74 "$outside feeder registers outside their slice, [llength $short] slices short, see $file"
  }
  utl::info FLW 75 "$listed feeder registers inside their slices"
}
