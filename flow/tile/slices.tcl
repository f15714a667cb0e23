# Column slices of dot_tile and placement of the PE registers

# PE register layout from the top, four flop columns wide. Bit i of a bus
# goes to flop column i mod 4, so b_data and drain bits line up vertically
# through both PEs of a column and under their pins.
set pe_flop_rows {
  {b_data 0 b_data 1 b_data 2 b_data 3}
  {b_data 4 b_data 5 b_data 6 b_data 7}
  {b_valid - a_valid - a_first - a_last -}
  {a_data 0 a_data 1 a_data 2 a_data 3}
  {a_data 4 a_data 5 a_data 6 a_data 7}
  {product 0 product 1 product 2 product 3}
  {product 4 product 5 product 6 product 7}
  {product 8 product 9 product 10 product 11}
  {product 12 product 13 product 14 product 15}
  {p_valid - p_first - p_last - acc_done -}
  {acc 0 acc 1 acc 2 acc 3}
  {acc 4 acc 5 acc 6 acc 7}
  {acc 8 acc 9 acc 10 acc 11}
  {acc 12 acc 13 acc 14 acc 15}
  {acc 16 acc 17 acc 18 acc 19}
  {acc 20 acc 21 acc 22 acc 23}
  {acc 24 acc 25 acc 26 acc 27}
  {acc 28 acc 29 acc 30 acc 31}
  {drain 0 drain 1 drain 2 drain 3}
  {drain 4 drain 5 drain 6 drain 7}
  {drain 8 drain 9 drain 10 drain 11}
  {drain 12 drain 13 drain 14 drain 15}
  {drain 16 drain 17 drain 18 drain 19}
  {drain 20 drain 21 drain 22 drain 23}
  {drain 24 drain 25 drain 26 drain 27}
  {drain 28 drain 29 drain 30 drain 31}
}
set flop_columns 4

proc dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

# Core box in um: {lx ly ux uy}
proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  set scale [dbu]
  return [list [expr {double([$box xMin]) / $scale}] [expr {double([$box yMin]) / $scale}] \
    [expr {double([$box xMax]) / $scale}] [expr {double([$box yMax]) / $scale}]]
}

proc tile_columns {} {
  return [llength [get_ports {col_in_valid[*]}]]
}

proc tile_rows {} {
  return [llength [get_ports {row_valid[*]}]]
}

proc slice_x {column} {
  lassign [core_box] lx ly ux uy
  set width [expr {($ux - $lx) / [tile_columns]}]
  return [list [expr {$lx + $column * $width}] [expr {$lx + ($column + 1) * $width}]]
}

proc pe_y {row} {
  lassign [core_box] lx ly ux uy
  set height [expr {($uy - $ly) / [tile_rows]}]
  return [list [expr {$uy - ($row + 1) * $height}] [expr {$uy - $row * $height}]]
}

proc flop_column_x {column position} {
  global flop_columns
  lassign [slice_x $column] lower upper
  set width [expr {($upper - $lower) / $flop_columns}]
  return [list [expr {$lower + $position * $width}] [expr {$lower + ($position + 1) * $width}]]
}

# Register bits that sit in a flop column: {register bit ...}
proc column_bits {position} {
  global pe_flop_rows
  set bits {}
  foreach flop_row $pe_flop_rows {
    lassign [lrange $flop_row [expr {2 * $position}] [expr {2 * $position + 1}]] register bit
    if {$register ne ""} {
      lappend bits $register $bit
    }
  }
  return $bits
}

proc register_name {row column register bit} {
  set name "g_row\[$row\].g_col\[$column\].u_pe.$register"
  if {$bit ne "-"} {
    append name "\[$bit\]"
  }
  return $name
}

# The database keeps the escapes of the netlist, so instances are found by
# their name without backslashes.
proc register_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match g_row* $name]} {
      dict set found $name $inst
    }
  }
  return $found
}

# nearest free site to x (dbu) in the row at y, within lower and upper
proc free_site {occupied y x width lower upper origin site} {
  set x [expr {$origin + (($x - $origin) / $site) * $site}]
  for {set step 0} {$step * $site <= $upper - $lower} {incr step} {
    foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
      if {$candidate < $lower || $candidate + $width > $upper} {
        continue
      }
      set clear 1
      foreach span [dict get $occupied $y] {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return ""
}

proc place_slice_registers {} {
  global pe_flop_rows flop_columns
  set block [ord::get_db_block]
  set scale [dbu]
  set rows [$block getRows]
  set site [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set origin [[[lindex $rows 0] getBBox] xMin]

  # fixed cells by row
  set occupied {}
  set row_by_y {}
  foreach row $rows {
    set y [[$row getBBox] yMin]
    dict set occupied $y {}
    dict set row_by_y $y $row
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      if {[dict exists $occupied $y]} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  set instances [register_instances]
  set placed 0
  set missing {}
  set flop_row_count [llength $pe_flop_rows]
  for {set row 0} {$row < [tile_rows]} {incr row} {
    lassign [pe_y $row] pe_lower pe_upper
    set pe_rows [expr {int(round(($pe_upper - $pe_lower) * $scale / $row_height))}]
    set pe_top [expr {int(round($pe_upper * $scale))}]
    for {set column 0} {$column < [tile_columns]} {incr column} {
      lassign [slice_x $column] slice_lower slice_upper
      set slice_lower [expr {int(round($slice_lower * $scale))}]
      set slice_upper [expr {int(round($slice_upper * $scale))}]
      set index 0
      foreach flop_row $pe_flop_rows {
        set offset [expr {int(($index + 0.5) * $pe_rows / $flop_row_count) + 1}]
        set y [expr {$pe_top - $offset * $row_height}]
        incr index
        for {set position 0} {$position < $flop_columns} {incr position} {
          lassign [lrange $flop_row [expr {2 * $position}] [expr {2 * $position + 1}]] register bit
          set name [register_name $row $column $register $bit]
          if {![dict exists $instances $name]} {
            lappend missing $name
            continue
          }
          set inst [dict get $instances $name]
          set master [$inst getMaster]
          set width [$master getWidth]
          lassign [flop_column_x $column $position] lower upper
          set centre [expr {int(round(($lower + $upper) / 2.0 * $scale))}]
          set x [free_site $occupied $y [expr {$centre - $width / 2}] $width $slice_lower $slice_upper $origin $site]
          if {$x eq ""} {
            utl::error FLW 40 "no free site for $name"
          }
          $inst setOrient [[dict get $row_by_y $y] getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          dict lappend occupied $y [list $x [expr {$x + $width}]]
          incr placed
        }
      }
    }
  }
  utl::info FLW 41 "placed $placed PE registers in their slices"
  if {[llength $missing]} {
    set kinds [lsort -unique [lmap name $missing {regsub {^.*u_pe\.} [regsub {\[\d+\]$} $name {}] {}}]]
    utl::warn FLW 42 "[llength $missing] PE registers are not in the netlist ([join $kinds {, }])"
  }
  return $placed
}

# slice report, failing on a register outside its PE box
proc report_slices {file} {
  global pe_flop_rows
  set instances [register_instances]
  set scale [dbu]
  set stream [open $file w]
  puts $stream [format "%-44s %-26s %9s %9s  %s" register cell x_um y_um status]
  set outside 0
  set listed 0
  for {set row 0} {$row < [tile_rows]} {incr row} {
    lassign [pe_y $row] pe_lower pe_upper
    for {set column 0} {$column < [tile_columns]} {incr column} {
      lassign [slice_x $column] slice_lower slice_upper
      foreach flop_row $pe_flop_rows {
        foreach {register bit} $flop_row {
          set name [register_name $row $column $register $bit]
          if {![dict exists $instances $name]} {
            continue
          }
          set inst [dict get $instances $name]
          set box [$inst getBBox]
          set x [expr {double([$box xMin] + [$box xMax]) / 2 / $scale}]
          set y [expr {double([$box yMin] + [$box yMax]) / 2 / $scale}]
          set status inside
          if {![$inst isPlaced] || $x < $slice_lower || $x > $slice_upper || $y < $pe_lower || $y > $pe_upper} {
            set status OUTSIDE
            incr outside
          }
          puts $stream [format "%-44s %-26s %9.3f %9.3f  %s" $name [[$inst getMaster] getName] $x $y $status]
          incr listed
        }
      }
    }
  }
  puts $stream "$listed registers listed, $outside outside their slice"
  close $stream
  if {$listed == 0} {
    utl::error FLW 43 "no PE register found to check"
  }
  if {$outside} {
    utl::error FLW 44 "$outside PE registers lie outside their slice, see $file"
  }
  utl::info FLW 45 "$listed PE registers inside their slices"
}
