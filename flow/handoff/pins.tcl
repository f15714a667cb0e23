# Pin table of a final database by port, edge and layer, as reStructuredText

proc fail_to_run {message} {
  puts "PINS ERROR: $message"
  exit 2
}

foreach name {PINS_DB PINS_OUT} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
if {![file exists $::env(PINS_DB)]} {
  fail_to_run "no database $::env(PINS_DB)"
}
if {[catch {read_db $::env(PINS_DB)} message]} {
  fail_to_run $message
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# A shape that touches the die outline is on that edge. Supply shapes
# lie across the die and are described by their extent instead.
proc edge_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  return area
}

# ports grouped by bus, edge and layer
set groups [dict create]
set order {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} bus
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail_to_run "$name has no pin shape"
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edge [edge_of $box]
      set key [list $bus $edge $layer]
      if {![dict exists $groups $key]} {
        lappend order $key
        dict set groups $key [dict create bits {} shapes 0 direction [string tolower [$bterm getIoType]] \
          use [string tolower [$bterm getSigType]] x0 {} y0 {} x1 {} y1 {}]
      }
      set group [dict get $groups $key]
      if {$name ni [dict get $group bits]} {
        dict lappend group bits $name
      }
      dict incr group shapes
      foreach {field value} [list x0 [$box xMin] y0 [$box yMin]] {
        if {[dict get $group $field] eq "" || $value < [dict get $group $field]} {
          dict set group $field $value
        }
      }
      foreach {field value} [list x1 [$box xMax] y1 [$box yMax]] {
        if {[dict get $group $field] eq "" || $value > [dict get $group $field]} {
          dict set group $field $value
        }
      }
      dict set groups $key $group
    }
  }
}
if {![llength $order]} {
  fail_to_run "[$block getName] has no ports"
}

# Sorted by edge, then by position along it (lsort is stable).
set rows {}
foreach key $order {
  lassign $key bus edge layer
  set group [dict get $groups $key]
  set count [llength [dict get $group bits]]
  if {[dict get $group use] in {power ground}} {
    set count "[dict get $group shapes] shapes"
  }
  set x0 [dict get $group x0]
  set y0 [dict get $group y0]
  set x1 [dict get $group x1]
  set y1 [dict get $group y1]
  switch $edge {
    west - east {
      set along $y0
      set span "y [um $y0] to [um $y1]"
    }
    north - south {
      set along $x0
      set span "x [um $x0] to [um $x1]"
    }
    default {
      set along $x0
      set span "x [um $x0] to [um $x1], y [um $y0] to [um $y1]"
    }
  }
  set rank [lsearch {west north east south area} $edge]
  lappend rows [list $rank $along $bus [dict get $group direction] $edge $layer $count $span]
}
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

set header {port direction edge layer pins {place (um)}}
set widths {}
foreach title $header {
  lappend widths [string length $title]
}
foreach row $rows {
  set index 0
  foreach cell [lrange $row 2 end] {
    set text [expr {$index == 0 ? "``$cell``" : $cell}]
    lset widths $index [expr {max([lindex $widths $index], [string length $text])}]
    incr index
  }
}
proc rule {widths} {
  set parts {}
  foreach width $widths {
    lappend parts [string repeat = $width]
  }
  return [join $parts " "]
}
proc line {widths cells} {
  set parts {}
  foreach width $widths cell $cells {
    lappend parts [format %-${width}s $cell]
  }
  return [string trimright [join $parts " "]]
}

set stream [open $::env(PINS_OUT) w]
puts $stream "[$block getName], die [um [expr {[$die xMax] - [$die xMin]}]] x [um [expr {[$die yMax] - [$die yMin]}]] um"
puts $stream ""
puts $stream [rule $widths]
puts $stream [line $widths $header]
puts $stream [rule $widths]
foreach row $rows {
  set cells [lrange $row 2 end]
  lset cells 0 "``[lindex $cells 0]``"
  puts $stream [line $widths $cells]
}
puts $stream [rule $widths]
close $stream
puts "pins of [$block getName]: [llength [$block getBTerms]] ports in [llength $rows] groups, $::env(PINS_OUT)"
