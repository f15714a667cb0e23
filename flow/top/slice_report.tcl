# Feeder slice report of the top, each skew register against its slice

set common_file [file join [file dirname [file dirname [file normalize [info script]]]] own slice_common.tcl]
if {[catch {source $common_file} message]} {
  puts "SLICE REPORT ERROR: $message"
  exit 2
}

# database, netlist and settings
if {![info exists ::env(OWN_DB)]} {
  fail_to_run "OWN_DB is not set"
}
set db_file $::env(OWN_DB)
set netlist_file [synth_netlist $db_file]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set setup_file $flow_dir/top/setup.tcl
if {[info exists ::env(OWN_SETUP)]} {
  set setup_file $::env(OWN_SETUP)
}
if {[catch {source $setup_file} message]} {
  fail_to_run "$setup_file: $message"
}

set tile_master dot_tile
set sram_master fakeram_256x128

# Slice of a feeder register name, or empty for any other name
proc feeder_slice {name} {
  if {![string match u_*_feeder.* $name]} {
    return ""
  }
  if {[regexp {^u_column_feeder\.g_pair\[\d+\]\.g_stage\[\d+\]\.g_column\[(\d+)\]\.g_reg\.data_q\[\d+\]$} \
      $name -> column] || [regexp {^u_column_feeder\.valid_q\[(\d+)\]$} $name -> column]} {
    return column_$column
  }
  if {[regexp {^u_row_feeder\.g_tile\[\d+\]\.g_stage\[\d+\]\.g_row\[(\d+)\]\.g_reg\.data_q\[\d+\]$} \
      $name -> row] || [regexp {^u_row_feeder\.(valid|first|last)_q\[(\d+)\]$} $name -> - row]} {
    return row_$row
  }
  fail_to_run "cannot parse the register name $name"
}

proc dbu_of {microns} {
  global dbu
  return [expr {int(round($microns * $dbu))}]
}

proc pin_box {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail_to_run "no pin $pin on [$inst getName]"
  }
  set box [$iterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Box around the pins of an instance
proc pins_box {inst pins} {
  set box ""
  foreach pin $pins {
    lassign [pin_box $inst $pin] x0 y0 x1 y1
    if {$box eq ""} {
      set box [list $x0 $y0 $x1 $y1]
    } else {
      lassign $box bx0 by0 bx1 by1
      set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    }
  }
  return $box
}

proc column_pins {column} {
  set pins [list "col_in_valid\[$column\]"]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend pins "col_in_data\[[expr {8 * $column + $bit}]\]"
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend pins "drain_in\[[expr {32 * $column + $bit}]\]"
  }
  return $pins
}

proc row_pins {local} {
  set pins [list "row_valid\[$local\]" "row_first\[$local\]" "row_last\[$local\]"]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend pins "row_data\[[expr {8 * $local + $bit}]\]"
  }
  return $pins
}

# Slice rectangles, as the plan sets them out. A column slice spans tile 0's
# width between the midpoints of neighbouring pin spans, from the middle of
# the channel above tile 0 to the core top. A row slice is the half of its
# tile's height that holds the row's pins, from the hold-cell room of an
# input SRAM beside it (or the core edge) to the tile's halo.
proc slice_rectangles {} {
  global block tile_master sram_master macro_row_halo tile_channel input_sram_halo
  set core [$block getCoreArea]
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master} {
      dict set tiles [$inst getName] $inst
    } elseif {$master eq $sram_master} {
      lappend srams [$inst getBBox]
    }
  }
  if {![dict exists $tiles u_tile_0]} {
    fail_to_run "no instance u_tile_0 of $tile_master"
  }
  set north [dict get $tiles u_tile_0]
  set columns 0
  while {[$north findITerm "col_in_valid\[$columns\]"] ne "NULL"} {
    incr columns
  }
  set rectangles {}

  # column slices above tile 0
  set tile_box [$north getBBox]
  set floor [expr {[$tile_box yMax] + [dbu_of [expr {$tile_channel / 2}]]}]
  set spans {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend spans [pins_box $north [column_pins $column]]
  }
  for {set column 0} {$column < $columns} {incr column} {
    lassign [lindex $spans $column] low - high -
    if {$column == 0} {
      set x0 [$tile_box xMin]
    } else {
      set x0 [expr {([lindex $spans $column-1 2] + $low) / 2}]
    }
    if {$column == $columns - 1} {
      set x1 [$tile_box xMax]
    } else {
      set x1 [expr {($high + [lindex $spans $column+1 0]) / 2}]
    }
    dict set rectangles column_$column [list [list $x0 $floor $x1 [$core yMax]] [lindex $spans $column]]
  }

  # row slices west of each tile, two rows a tile
  for {set index 0} {[dict exists $tiles u_tile_$index]} {incr index} {
    set tile [dict get $tiles u_tile_$index]
    set tile_box [$tile getBBox]
    set middle [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}]
    set east [expr {[$tile_box xMin] - [dbu_of $macro_row_halo]}]
    for {set local 0} {[$tile findITerm "row_valid\[$local\]"] ne "NULL"} {incr local} {
      set pins [pins_box $tile [row_pins $local]]
      lassign [pin_box $tile "row_valid\[$local\]"] - pin_y0 - pin_y1
      if {($pin_y0 + $pin_y1) / 2 >= $middle} {
        set y0 $middle
        set y1 [$tile_box yMax]
      } else {
        set y0 [$tile_box yMin]
        set y1 $middle
      }
      set west [$core xMin]
      foreach box $srams {
        if {[$box yMax] > $y0 && [$box yMin] < $y1} {
          set west [expr {max($west, [$box xMax] + [dbu_of [expr {$input_sram_halo + $macro_row_halo}]])}]
        }
      }
      dict set rectangles row_[expr {2 * $index + $local}] [list [list $west $y0 $east $y1] $pins]
    }
  }
  return $rectangles
}

# The settings must be those that the database was built with, so the
# channel under tile 0, the rows cut at its halo and the hold-cell room in
# front of each input SRAM are measured against them.
proc check_settings {} {
  global block sram_master macro_row_halo tile_channel input_sram_halo
  set north [$block findInst u_tile_0]
  set south [$block findInst u_tile_1]
  if {$north eq "NULL" || $south eq "NULL"} {
    fail_to_run "no instances u_tile_0 and u_tile_1"
  }
  set north_box [$north getBBox]
  set channel [microns [expr {[$north_box yMin] - [[$south getBBox] yMax]}]]
  if {abs($channel - $tile_channel) > 0.1} {
    fail_to_run [format "tile_channel is %.3f um in %s, but the database has %.3f um under u_tile_0" \
      $tile_channel $::setup_file $channel]
  }

  set rows [$block getRows]
  set site [[[lindex $rows 0] getSite] getWidth]
  set edge [expr {[$north_box xMin] - [dbu_of $macro_row_halo]}]
  set reach ""
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] >= [$north_box yMin] && [$box yMax] <= [$north_box yMax] && [$box xMax] <= [$north_box xMin] &&
        ($reach eq "" || [$box xMax] > $reach)} {
      set reach [$box xMax]
    }
  }
  if {$reach eq "" || $edge < $reach || $edge - $reach >= $site} {
    fail_to_run [format "macro_row_halo is %.3f um in %s, but the rows beside u_tile_0 end %s" \
      $macro_row_halo $::setup_file [expr {$reach eq "" ? "nowhere" : [format "at %.3f um" [microns $reach]]}]]
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set sram [$inst getBBox]
    set room [expr {[$sram xMax] + [dbu_of [expr {$input_sram_halo + $macro_row_halo}]]}]
    set matched 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box yMax] > [$sram yMin] && [$box yMin] < [$sram yMax] && abs([$box xMax] - $room) < $site} {
        set matched 1
      }
    }
    if {!$matched} {
      fail_to_run [format "input_sram_halo is %.3f um in %s, but no placement blockage in front of %s ends at %.3f um" \
        $input_sram_halo $::setup_file [$inst getName] [microns $room]]
    }
  }
}

# Registers a slice holds by the plan: column c has c + 1 stages of 8 bits
# and its valid, row r has r + 1 stages of 8 bits and its three tags.
proc planned_count {slice} {
  lassign [split $slice _] kind index
  if {$kind eq "column"} {
    return [expr {8 * ($index + 1) + 1}]
  }
  return [expr {8 * ($index + 1) + 3}]
}

proc run_report {} {
  global db_file netlist_file block
  open_block $db_file
  check_settings
  set rectangles [slice_rectangles]

  # A slice must hold its pins' span across its width (columns) or its
  # height (rows), which is what places it against them.
  set failures 0
  set slice_status {}
  dict for {slice entry} $rectangles {
    lassign $entry rectangle pins
    lassign $rectangle x0 y0 x1 y1
    lassign $pins px0 py0 px1 py1
    set status ok
    if {$x1 <= $x0 || $y1 <= $y0} {
      set status "MISS, empty"
    } elseif {[string match column_* $slice] && ($px0 < $x0 || $px1 > $x1)} {
      set status "MISS, pins outside"
    } elseif {[string match row_* $slice] && ($py0 < $y0 || $py1 > $y1)} {
      set status "MISS, pins outside"
    }
    if {$status ne "ok"} {
      incr failures
    }
    dict set slice_status $slice $status
  }

  # Expected and found registers
  set expected {}
  set other_flops 0
  dict for {name cell} [netlist_flops $netlist_file] {
    set slice [feeder_slice $name]
    if {$slice eq ""} {
      incr other_flops
    } else {
      dict set expected $name $slice
    }
  }
  if {[dict size $expected] == 0} {
    fail_to_run "no feeder register in $netlist_file"
  }
  set found [dict filter [database_flops] script {name inst} {
    expr {[feeder_slice $name] ne ""}
  }]

  # Place of every found register
  set tally {}
  set outside_lines {}
  set extra {}
  foreach name [lsort -dictionary [dict keys $found]] {
    set inst [dict get $found $name]
    set slice [feeder_slice $name]
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
    dict incr tally found,$slice
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $rectangles $slice]} {
      lappend outside_lines [format "%-66s %-20s %9.3f %9.3f  %-10s %-10s %9s  MISS" $name \
        [[$inst getMaster] getName] [microns $x] [microns $y] $slice "no such slice" -]
      continue
    }
    set rectangle [lindex [dict get $rectangles $slice] 0]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set distance [distance_outside $cell $rectangle]
    if {[$inst isPlaced] && $distance == 0} {
      continue
    }
    set now none
    dict for {other entry} $rectangles {
      if {[inside $x $y [lindex $entry 0]]} {
        set now $other
      }
    }
    if {![$inst isPlaced]} {
      set now unplaced
    }
    lappend outside_lines [format "%-66s %-20s %9.3f %9.3f  %-10s %-10s %9.3f  MISS" $name \
      [[$inst getMaster] getName] [microns $x] [microns $y] $slice $now $distance]
    dict incr tally outside,$slice
  }
  set missing {}
  dict for {name slice} $expected {
    dict incr tally expected,$slice
    if {![dict exists $found $name]} {
      lappend missing $name
      dict incr tally missing,$slice
    }
  }

  # Report
  incr failures [expr {[llength $outside_lines] + [llength $missing]}]
  set short 0
  puts "design [$block getName]"
  puts "database $db_file"
  puts "netlist  $netlist_file"
  puts [format "settings %s: tile_channel %.3f um, macro_row_halo %.3f um, input_sram_halo %.3f um" \
    $::setup_file $::tile_channel $::macro_row_halo $::input_sram_halo]
  puts ""
  puts [format "%-10s %9s %9s %9s %9s %10s %10s %8s %8s %6s %8s %8s  %s" slice x0_um y0_um x1_um y1_um \
    pin_lo_um pin_hi_um planned expected found missing outside status]
  foreach slice [lsort -dictionary [dict keys $rectangles]] {
    lassign [dict get $rectangles $slice] rectangle pins
    set counts [tally_counts $tally [list expected,$slice found,$slice missing,$slice outside,$slice]]
    # pin span along the slice's cut: x for a column, y for a row
    if {[string match column_* $slice]} {
      set span [list [lindex $pins 0] [lindex $pins 2]]
    } else {
      set span [list [lindex $pins 1] [lindex $pins 3]]
    }
    set status [dict get $slice_status $slice]
    if {[lindex $counts 0] != [planned_count $slice]} {
      set status "MISS, [lindex $counts 0] of [planned_count $slice] in the netlist"
      incr short
    } elseif {$status eq "ok" && ([lindex $counts 2] || [lindex $counts 3])} {
      set status MISS
    }
    puts [format "%-10s %9.3f %9.3f %9.3f %9.3f %10.3f %10.3f %8d %8d %6d %8d %8d  %s" $slice \
      {*}[lmap value $rectangle {microns $value}] {*}[lmap value $span {microns $value}] \
      [planned_count $slice] {*}$counts $status]
  }
  incr failures $short
  puts ""
  puts "[dict size $expected] registers expected from the netlist, [dict size $found] found in the database"
  foreach slice [lsort -unique [dict values $expected]] {
    if {![dict exists $rectangles $slice]} {
      puts "The netlist has registers of $slice, a slice that the database lacks."
    }
  }
  puts "The netlist holds $other_flops other flops, which no slice script places."
  print_register_lists $extra [format "%-66s %-20s %9s %9s  %-10s %-10s %9s" register cell x_um y_um slice \
    found_in distance_um] $outside_lines $missing
  return [list $failures [dict size $expected] [dict size $found] [llength $outside_lines] [llength $missing] \
    [dict size $rectangles] $short]
}

if {[catch run_report result]} {
  fail_to_run $result
}
lassign $result failures expected found outside missing slices short
if {$failures} {
  puts "SLICE REPORT FAIL: outside $outside, missing $missing of $expected, slices off their planned count $short,\
    slices not against their pins [expr {$failures - $outside - $missing - $short}]"
  exit 1
}
puts "SLICE REPORT PASS: $found of $expected registers inside their slices, $slices slices"
exit 0
