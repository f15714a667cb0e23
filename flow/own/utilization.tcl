# Utilization of a level and the channels between stacked tiles

set targets {dot_tile 58.0 dot_engine 46.0}
set tolerance 5.0
set channel_limit 10.0
set tile_master dot_tile
set tile_count 8

proc fail_to_run {message} {
  puts "UTILIZATION ERROR: $message"
  exit 2
}

if {![info exists ::env(OWN_DB)] || ![file exists $::env(OWN_DB)]} {
  fail_to_run "OWN_DB is not set or names no file"
}
if {[catch {read_db $::env(OWN_DB)} message]} {
  fail_to_run $message
}
set block [ord::get_db_block]
set design [$block getName]
if {![dict exists $targets $design]} {
  fail_to_run "no target for $design"
}
set target [dict get $targets $design]
set dbu [$block getDbUnitsPerMicron]

proc um2 {width height} {
  global dbu
  return [expr {double($width) / $dbu * double($height) / $dbu}]
}

proc box_area {box} {
  return [um2 [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
}

# Area of a box inside the core, so that a macro on the core edge counts
# only its inner part.
proc core_part {x0 y0 x1 y1} {
  global core
  set width [expr {min($x1, [$core xMax]) - max($x0, [$core xMin])}]
  set height [expr {min($y1, [$core yMax]) - max($y0, [$core yMin])}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [um2 $width $height]
}

# core, macros and cells
set core [$block getCoreArea]
set core_area [box_area $core]
set macro_area 0.0
set macros 0
set cell_area 0.0
set cells 0
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [core_part [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
    incr macros
    if {$name eq $tile_master} {
      lappend tiles $inst
    }
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  if {![$inst isPlaced]} {
    fail_to_run "[$inst getName] is not placed"
  }
  set cell_area [expr {$cell_area + [um2 [$master getWidth] [$master getHeight]]}]
  incr cells
}
if {$cells == 0} {
  fail_to_run "no standard cell in $::env(OWN_DB)"
}

# Channels between vertically adjacent tiles, north to south, over the
# width that both tiles share.
set failures 0
set channel_area 0.0
set channel_lines {}
if {$design eq "dot_engine"} {
  if {[llength $tiles] != $tile_count} {
    fail_to_run "[llength $tiles] tiles placed, $tile_count expected"
  }
  set tiles [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $tiles]
  foreach upper [lrange $tiles 0 end-1] lower [lrange $tiles 1 end] {
    set top [$upper getBBox]
    set bottom [$lower getBBox]
    set x0 [expr {max([$top xMin], [$bottom xMin])}]
    set x1 [expr {min([$top xMax], [$bottom xMax])}]
    set y0 [$bottom yMax]
    set y1 [$top yMin]
    set gap [expr {double($y1 - $y0) / $dbu}]
    set occupied 0
    if {$gap > 0 && $x1 > $x0} {
      set channel_area [expr {$channel_area + [core_part $x0 $y0 $x1 $y1]}]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          incr occupied
        }
      }
    }
    set status ok
    if {$gap <= 0 || $gap > $channel_limit || $x1 <= $x0 || $occupied} {
      set status MISS
      incr failures
    }
    lappend channel_lines [format "%-10s %-10s %9.2f %7d  %s" [$upper getName] [$lower getName] $gap $occupied $status]
  }
}

set free_area [expr {$core_area - $macro_area - $channel_area}]
if {$free_area <= 0} {
  fail_to_run "no core area left beside the macros"
}
set utilization [expr {100.0 * $cell_area / $free_area}]

puts "design $design ($::env(OWN_DB))"
puts [format "%-34s %12.1f um2" "core" $core_area]
puts [format "%-34s %12.1f um2" "macros and tiles ($macros)" $macro_area]
puts [format "%-34s %12.1f um2" "channels between tiles" $channel_area]
puts [format "%-34s %12.1f um2" "standard cells ($cells)" $cell_area]
puts [format "%-34s %11.1f%%   target %.0f%% +/- %.0f" "utilization" $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  incr failures
}
if {[llength $channel_lines]} {
  puts ""
  puts [format "%-10s %-10s %9s %7s  (width at most %.0f um, no cells)" upper lower width_um cells $channel_limit]
  foreach line $channel_lines {
    puts $line
  }
}

if {$failures} {
  puts "UTILIZATION FAIL: $failures figures off target"
  exit 1
}
puts "UTILIZATION PASS"
exit 0
