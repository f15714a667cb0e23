# Cell counts and failing endpoints by unit of one stage (STAGE=3_place)

source [file join [file dirname [info script]] .. lib openroad.tcl]

set stage $::env(STAGE)
open_stage $build_dir/$stage.odb $sdc_file
apply_stage_constraints
estimate_parasitics -placement

# Unit of a pin: the first level of its instance name, or the port.
proc unit_of {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return port:[regsub {\[\d+\]$} [get_full_name $pin] {}]
  }
  set name [string map {\\ {}} [get_full_name [$pin instance]]]
  set first [lindex [split $name .] 0]
  if {[string match u_* $first]} {
    return $first
  }
  return [regsub {\[\d+\]$} $first {}]
}

proc summarize {side corner file} {
  set groups {}
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 20000 \
    -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set key "[unit_of $start_pin] -> [unit_of $end_pin]"
    set slack [get_property $path slack]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack [get_full_name $start_pin] [get_full_name $end_pin]]
    }
    lassign [dict get $groups $key] count worst start end
    if {$slack < $worst} {
      set worst $slack
      set start [get_full_name $start_pin]
      set end [get_full_name $end_pin]
    }
    dict set groups $key [list [incr count] $worst $start $end]
  }
  set rows {}
  dict for {key value} $groups {
    lappend rows [concat [list $key] $value]
  }
  set stream [open $file w]
  puts $stream [format "%-48s %9s %9s  %s" "start unit -> end unit" endpoints worst_ps "worst path"]
  foreach row [lsort -real -index 2 $rows] {
    lassign $row key count worst start end
    puts $stream [format "%-48s %9d %9.1f  %s -> %s" $key $count $worst $start $end]
  }
  puts $stream "[llength $paths] failing endpoints"
  close $stream
}

# Hold cells are the resizer's, which it names hold<n>.
proc count_cells {file} {
  set counts [dict create flops 0 clock_gates 0 buffers 0 inverters 0 logic 0 hold_cells 0 taps 0 macros 0]
  set areas $counts
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[string match hold* [$inst getName]]} {
      set kind hold_cells
    } else {
      switch -glob $name {
        TAPCELL* { set kind taps }
        FILLER* - DECAP* { continue }
        SDF* - DFF* { set kind flops }
        ICG* { set kind clock_gates }
        BUF* - HB* { set kind buffers }
        INV* { set kind inverters }
        default { set kind logic }
      }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set stream [open $file w]
  puts $stream [format "%-12s %8s %10s" kind cells area_um2]
  set cells 0
  set area 0
  dict for {kind count} $counts {
    set kind_area [expr {double([dict get $areas $kind]) / $dbu / $dbu}]
    puts $stream [format "%-12s %8d %10.1f" $kind $count $kind_area]
    if {$kind ni {taps macros}} {
      incr cells $count
      set area [expr {$area + $kind_area}]
    }
  }
  puts $stream [format "%-12s %8d %10.1f" "cells" $cells $area]
  close $stream
}

count_cells $report_dir/${stage}_cells.rpt
summarize max ss $report_dir/${stage}_setup_groups.rpt
summarize min ff $report_dir/${stage}_hold_groups.rpt
