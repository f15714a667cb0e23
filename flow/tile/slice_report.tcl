# Bit-slice report of the tile, each PE register against its column slice

set common_file [file join [file dirname [file dirname [file normalize [info script]]]] own slice_common.tcl]
if {[catch {source $common_file} message]} {
  puts "SLICE REPORT ERROR: $message"
  exit 2
}

# database and netlist
# OWN_DB names the database. Without it the report reads STAGE (default
# 3_place) of BUILD_DIR, as make tile-slices calls it.
if {[info exists ::env(OWN_DB)]} {
  set db_file $::env(OWN_DB)
} elseif {[info exists ::env(BUILD_DIR)]} {
  set stage 3_place
  if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
  }
  set db_file $::env(BUILD_DIR)/$stage.odb
} else {
  fail_to_run "neither OWN_DB nor BUILD_DIR is set"
}
set netlist_file [synth_netlist $db_file]

set scripted_kinds {a_data a_valid a_first a_last b_data b_valid product p_valid p_first p_last
  acc acc_done drain}

# {row column kind} of a PE register name, or empty for any other name
proc pe_register {name} {
  if {![string match g_row* $name]} {
    return ""
  }
  if {![regexp {^g_row\[(\d+)\]\.g_col\[(\d+)\]\.u_pe\.([a-z_]+)(\[\d+\])?$} $name -> row column kind]} {
    fail_to_run "cannot parse the register name $name"
  }
  return [list $row $column $kind]
}

proc pin_x_span {names} {
  global block
  set low ""
  set high ""
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail_to_run "no pin $name"
    }
    set box [$bterm getBBox]
    if {$low eq "" || [$box xMin] < $low} {
      set low [$box xMin]
    }
    if {$high eq "" || [$box xMax] > $high} {
      set high [$box xMax]
    }
  }
  return [list $low $high]
}

proc count_ports {pattern} {
  global block
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      incr count
    }
  }
  return $count
}

proc run_report {} {
  global db_file netlist_file scripted_kinds block
  open_block $db_file
  set columns [count_ports {col_in_valid\[*\]}]
  set rows [count_ports {row_valid\[*\]}]
  if {$columns == 0 || $rows == 0} {
    fail_to_run "[$block getName] has no col_in_valid or row_valid pins"
  }

  # Slice rectangles
  # The core is cut into equal column slices and equal PE rows, as the
  # placement script cuts it. A slice must also hold every north and south
  # pin of its column, which is what places it under them.
  set core [$block getCoreArea]
  set slice_width [expr {double([$core xMax] - [$core xMin]) / $columns}]
  set pe_height [expr {double([$core yMax] - [$core yMin]) / $rows}]
  set slices {}
  set failures 0
  set slice_lines {}
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {int(round([$core xMin] + $column * $slice_width))}]
    set x1 [expr {int(round([$core xMin] + ($column + 1) * $slice_width))}]
    dict set slices $column [list $x0 [$core yMin] $x1 [$core yMax]]
    set pins {}
    foreach side {in out} {
      lappend pins "col_${side}_valid\[$column\]"
      for {set bit 0} {$bit < 8} {incr bit} {
        lappend pins "col_${side}_data\[[expr {8 * $column + $bit}]\]"
      }
      for {set bit 0} {$bit < 32} {incr bit} {
        lappend pins "drain_${side}\[[expr {32 * $column + $bit}]\]"
      }
    }
    lassign [pin_x_span $pins] pin_low pin_high
    set status ok
    if {$pin_low < $x0 || $pin_high > $x1} {
      set status "MISS, pins outside"
      incr failures
    }
    dict set slice_lines $column [list $x0 $x1 [llength $pins] $pin_low $pin_high $status]
  }
  set pe_rows {}
  for {set row 0} {$row < $rows} {incr row} {
    set y1 [expr {int(round([$core yMax] - $row * $pe_height))}]
    set y0 [expr {int(round([$core yMax] - ($row + 1) * $pe_height))}]
    dict set pe_rows $row [list $y0 $y1]
  }

  # Expected and found registers
  set expected {}
  set other_pe 0
  set other_flops 0
  dict for {name cell} [netlist_flops $netlist_file] {
    set register [pe_register $name]
    if {$register eq ""} {
      incr other_flops
    } elseif {[lindex $register 2] in $scripted_kinds} {
      dict set expected $name $register
    } else {
      incr other_pe
    }
  }
  if {[dict size $expected] == 0} {
    fail_to_run "no PE register in $netlist_file"
  }
  set found [dict filter [database_flops] script {name inst} {
    expr {[lindex [pe_register $name] 2] in $scripted_kinds}
  }]

  # Place of every found register
  set outside_lines {}
  set extra {}
  set tally {}
  foreach name [lsort -dictionary [dict keys $found]] {
    set inst [dict get $found $name]
    lassign [pe_register $name] row column kind
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
    dict incr tally found,$kind
    dict incr tally found,$column
    if {![dict exists $slices $column] || ![dict exists $pe_rows $row]} {
      lappend outside_lines [format "%-40s %-22s %9s %9s  %-18s %-18s %9s" $name \
        [[$inst getMaster] getName] - - "column_$column.row_$row" "no such slice" -]
      dict incr tally outside,$column
      continue
    }
    lassign [dict get $slices $column] x0 - x1 -
    lassign [dict get $pe_rows $row] y0 y1
    set region [list $x0 $y0 $x1 $y1]
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set distance [distance_outside $cell $region]
    if {[$inst isPlaced] && $distance == 0} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set now none
    dict for {other rectangle} $slices {
      dict for {other_row span} $pe_rows {
        lassign $rectangle sx0 - sx1 -
        lassign $span sy0 sy1
        if {[inside $x $y [list $sx0 $sy0 $sx1 $sy1]]} {
          set now "column_$other.row_$other_row"
        }
      }
    }
    if {![$inst isPlaced]} {
      set now unplaced
    }
    lappend outside_lines [format "%-40s %-22s %9.3f %9.3f  %-18s %-18s %9.3f  MISS" $name \
      [[$inst getMaster] getName] [microns $x] [microns $y] "column_$column.row_$row" $now $distance]
    dict incr tally outside,$column
  }
  set missing {}
  dict for {name register} $expected {
    lassign $register row column kind
    dict incr tally expected,$kind
    dict incr tally expected,$column
    if {![dict exists $found $name]} {
      lappend missing $name
      dict incr tally missing,$column
    }
  }

  # merged tag pairs, by the name that survived
  set kept_a {}
  set kept_p {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns - 1} {incr column} {
      set east "g_row\[$row\].g_col\[[expr {$column + 1}]\].u_pe.a_valid"
      set west "g_row\[$row\].g_col\[$column\].u_pe.p_valid"
      if {[dict exists $expected $east] && ![dict exists $expected $west]} {
        lappend kept_a column_$column.row_$row
      } elseif {[dict exists $expected $west] && ![dict exists $expected $east]} {
        lappend kept_p column_$column.row_$row
      }
    }
  }

  # Report
  set count [expr {[llength $outside_lines] + [llength $missing]}]
  incr failures $count
  puts "design [$block getName]"
  puts "database $db_file"
  puts "netlist  $netlist_file"
  puts ""
  puts "Column slices, each cut into PE rows:"
  dict for {row span} $pe_rows {
    puts [format "  row_%d  y %.3f to %.3f um" $row {*}[lmap value $span {microns $value}]]
  }
  puts ""
  puts [format "%-10s %9s %9s %9s %9s %5s %10s %10s %8s %6s %8s %8s  %s" slice x0_um x1_um y0_um y1_um \
    pins pin_x0_um pin_x1_um expected found missing outside status]
  dict for {column line} $slice_lines {
    lassign $line x0 x1 pin_count pin_low pin_high status
    set counts [tally_counts $tally [list expected,$column found,$column missing,$column outside,$column]]
    if {$status eq "ok" && ([lindex $counts 2] || [lindex $counts 3])} {
      set status MISS
    }
    puts [format "%-10s %9.3f %9.3f %9.3f %9.3f %5d %10.3f %10.3f %8d %6d %8d %8d  %s" column_$column \
      [microns $x0] [microns $x1] [microns [$core yMin]] [microns [$core yMax]] $pin_count \
      [microns $pin_low] [microns $pin_high] {*}$counts $status]
  }
  puts ""
  puts [format "%-10s %8s %6s" register expected found]
  foreach kind $scripted_kinds {
    set counts [tally_counts $tally [list expected,$kind found,$kind]]
    puts [format "%-10s %8d %6d" $kind {*}$counts]
  }
  puts [format "%-10s %8d %6d" total [dict size $expected] [dict size $found]]
  puts ""
  puts "The netlist holds $other_pe other PE flops and $other_flops flops outside the PEs, which no script places."
  puts "Synthesis merged the p_* tags of a PE with the a_* tags of the PE to its east. [llength $kept_a] pairs\
    kept the a_* names, [llength $kept_p] kept the p_* names ([join $kept_p {, }])."
  print_register_lists $extra [format "%-40s %-22s %9s %9s  %-18s %-18s %9s" register cell x_um y_um slice \
    found_in distance_um] $outside_lines $missing
  return [list $failures [dict size $expected] [dict size $found] [llength $outside_lines] [llength $missing] $columns]
}

if {[catch run_report result]} {
  fail_to_run $result
}
lassign $result failures expected found outside missing columns
if {$failures} {
  puts "SLICE REPORT FAIL: outside $outside, missing $missing of $expected,\
    slices not under their pins [expr {$failures - $outside - $missing}]"
  exit 1
}
puts "SLICE REPORT PASS: $found of $expected registers inside their slices, $columns columns"
exit 0
