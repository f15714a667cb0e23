# Floorplan helpers: cell area, taps, power grid, pins

# Cell area in um2 with every flop counted as its scan twin, which is what
# placement will see.
proc planned_cell_area {} {
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  return [expr {double($area) / $dbu / $dbu}]
}

proc insert_taps {} {
  global tap_cell_stem primary_tag
  tapcell -distance 25 \
    -tapcell_master ${tap_cell_stem}$primary_tag \
    -endcap_master ${tap_cell_stem}$primary_tag
}

# power grid
proc build_power_grid {pin_layers} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins $pin_layers
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  pdngen
}

# x ranges (um) of the supply wires on a layer, widened by a clearance
proc supply_ranges {layer_name clearance} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ranges {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend ranges [list \
          [expr {double([$box xMin]) / $dbu - $clearance}] \
          [expr {double([$box xMax]) / $dbu + $clearance}]]
      }
    }
  }
  return [lsort -unique $ranges]
}

# vertical tracks outside the blocked ranges
proc free_tracks {layer_name lower upper blocked} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks {}
  foreach x [$grid getGridX] {
    set x [expr {double($x) / $dbu}]
    if {$x < $lower || $x > $upper} {
      continue
    }
    set clear 1
    foreach range $blocked {
      if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $x
    }
  }
  return $tracks
}

# horizontal tracks
proc row_tracks {layer_name lower upper} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks {}
  foreach y [$grid getGridY] {
    set y [expr {double($y) / $dbu}]
    if {$y >= $lower && $y <= $upper} {
      lappend tracks $y
    }
  }
  return $tracks
}

# count entries spread evenly over a list
proc spread {items count} {
  set total [llength $items]
  if {$count > $total} {
    utl::error FLW 30 "$count pins do not fit on $total tracks"
  }
  set picked {}
  for {set index 0} {$index < $count} {incr index} {
    lappend picked [lindex $items [expr {int(($index + 0.5) * $total / $count)}]]
  }
  return $picked
}
