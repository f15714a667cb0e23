# Session set-up and reports shared by the openroad stages of every level

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/platform.tcl
source $::env(LEVEL_SETUP)

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Results repeat exactly only at a fixed thread count, 6 unless the level's
# settings give their own.
if {![info exists thread_count]} {
  set thread_count 6
}
set_thread_count $thread_count

# Settings that a level gives only where it differs. Stage constraints are
# commands applied after each reading of the SDC in the stages, not in the
# views.
foreach {name value} {
  released_cases {}
  stage_constraints {}
  place_sources {}
  pre_place_commands {}
  post_place_commands {}
  stitch_commands {{stitch_scan_chains {scan_in[*]} {scan_out[*]}}}
  clock_tree_report report_clock_tree
  keep_route_markers 0
  final_input_stage 5_route
  final_sources {}
  final_checks {}
  final_reports {}
} {
  if {![info exists $name]} {
    set $name $value
  }
}

set primary_tag [dict get $vt_suffix [lindex $synth_vts 0]]

# The RVT FF logic library has an extra non-unate arc on XOR, XNOR and HA
# that the SS library lacks (STA-1111). The conditional arcs of both still
# time these cells at FF, so the warning is dropped.
suppress_message STA 1111
suppress_message STA 1212

# views at SS and FF
proc read_views {{corners {ss ff}}} {
  global tech_lef synth_vts extra_lefs extra_libs loaded_corners
  set loaded_corners $corners
  read_lef $tech_lef
  foreach file [cell_lefs $synth_vts] {
    read_lef $file
  }
  foreach file $extra_lefs {
    read_lef $file
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libs $synth_vts [string toupper $corner]] {
      read_liberty -corner $corner $file
    }
    if {[dict exists $extra_libs $corner]} {
      foreach file [dict get $extra_libs $corner] {
        read_liberty -corner $corner $file
      }
    }
  }
}

proc set_dont_use_cells {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# SDC read with every warning fatal
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "$sdc: $message"
  }
  set warnings [regexp -all -line {^\[WARNING} $log]
  if {$warnings} {
    utl::error FLW 2 "$sdc raised $warnings warnings"
  }
  global sdc_file
  if {$sdc eq $sdc_file} {
    release_cases
  }
}

# The flow lifts the functional SDC's case analysis on the ports in
# released_cases (port, max input delay in ps), so that hold repair also sees
# the paths that the held value turns off, the scan shift paths for example.
proc release_cases {} {
  global released_cases
  set clock [get_property [lindex [all_clocks] 0] name]
  foreach {name delay} $released_cases {
    set port [get_ports $name]
    unset_case_analysis $port
    set_input_delay {*}[at_mean_arrival $clock] -max $delay $port
  }
}

# wire RC and OCV
proc set_analysis {} {
  global rc_script
  source $rc_script
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

proc open_stage {odb sdc {corners {ss ff}}} {
  read_views $corners
  read_db $odb
  set_dont_use_cells
  read_constraints $sdc
  set_analysis
}

# Once the tree is built the port budgets count from its mean arrival, so the
# SDC is read again after the parasitics are in.
proc read_clocked_constraints {sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  apply_stage_constraints
}

proc apply_stage_constraints {} {
  foreach command $::stage_constraints {
    uplevel #0 $command
  }
}

# Rebuffering on incremental global routes can stop on a net whose guides
# miss some of its pins (RSZ-0074). Setup is then repaired without new
# buffers.
proc setup_repair {margin} {
  if {[catch {repair_timing -setup -setup_margin $margin -skip_last_gasp} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    utl::warn FLW 128 "rebuffering stopped on a global route, setup is repaired without new buffers"
    repair_timing -setup -setup_margin $margin -skip_last_gasp -skip_buffering
  }
}

proc hold_repair {margin} {
  global hold_cells
  set cells [get_lib_cells $hold_cells]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells
}

# Extraction, then the SDC again so that its port budgets see the extracted
# tree. The port budgets count from the register nearest the mean arrival,
# which the SDC picks from the parasitics that are loaded, so the SPEF is
# read at each corner before it. It is read again after it, because a load
# that the SDC sets is timed wrongly until then.
proc extract_stage_parasitics {spef sdc} {
  global rcx_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_stage_parasitics $spef $sdc
}

proc read_stage_parasitics {spef sdc} {
  global loaded_corners
  foreach corner $loaded_corners {
    read_spef -corner $corner $spef
  }
  read_clocked_constraints $sdc
  foreach corner $loaded_corners {
    read_spef -corner $corner $spef
  }
}

# The router gives its marker count only in its log.
proc detailed_route_markers {stage} {
  global report_dir
  utl::teeStringBegin
  if {[catch {detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1} message]} {
    utl::teeStringEnd
    error $message
  }
  set log [utl::teeStringEnd]
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
  if {![llength $counts]} {
    utl::error FLW 80 "no violation count found in the router's log"
  }
  return [lindex $counts end]
}

# An ECO's route keeps its markers, so that the later stages and sign-off
# report them. The router can stop on a pin that it finds no access point
# for, on a net that the ECO did not touch (DRT-1231). With retry set, every
# signal net is then routed again from its guides.
proc route_eco {stage {retry 0}} {
  global report_dir
  if {[catch {detailed_route_markers $stage} markers]} {
    if {!$retry || ![string match *DRT-1231* $markers]} {
      error $markers
    }
    utl::warn FLW 126 "a pin without access point, every signal net is routed again"
    destroy_signal_wires
    set markers [detailed_route_markers $stage]
  }
  if {![design_is_routed]} {
    utl::error FLW 81 "unrouted nets, see $report_dir/${stage}_drc.rpt"
  }
  if {$markers} {
    utl::warn FLW 82 "$markers routing violations kept, see $report_dir/${stage}_drc.rpt"
  }
}

proc destroy_signal_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# gcells over capacity, from the router's congestion report
# The router writes no report when nothing is congested, so each report is
# deleted before its route.
proc count_overflow {report} {
  if {![file exists $report]} {
    utl::info FLW 118 "no congested gcell left by global routing"
    return
  }
  set stream [open $report]
  set count [regexp -all {violation type} [read $stream]]
  close $stream
  if {$count > 500} {
    utl::error FLW 117 "$count congested gcells left by global routing"
  }
  utl::info FLW 118 "$count congested gcells left by global routing"
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# cell counts by kind
proc cell_kinds {} {
  set counts [dict create flops 0 clock_gates 0 clock_buffers 0 buffers 0 hold_cells 0 \
    inverters 0 logic 0 taps 0 total 0]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    switch -glob $name {
      TAPCELL* { dict incr counts taps; continue }
      FILLER* - DECAP* { continue }
      DFF* - SDF* { set kind flops }
      ICG* { set kind clock_gates }
      BUF* - HB* {
        # The resizer names its hold cells hold<n>.
        if {[string match hold* [$inst getName]]} {
          set kind hold_cells
        } elseif {[[[$inst getFirstOutput] getNet] getSigType] eq "CLOCK"} {
          set kind clock_buffers
        } else {
          set kind buffers
        }
      }
      INV* { set kind inverters }
      default { set kind logic }
    }
    dict incr counts $kind
    dict incr counts total
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  dict set counts area_um2 [format %.1f [expr {$area / $dbu / $dbu}]]
  return $counts
}

proc vt_counts {} {
  global vt_suffix
  set counts {}
  dict for {vt suffix} $vt_suffix {
    dict set counts $vt 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    dict for {vt suffix} $vt_suffix {
      if {[string match *_$suffix $name]} {
        dict incr counts $vt
      }
    }
  }
  return $counts
}

# Endpoint slacks are read as well, because a port with only one of -max
# and -min passes check_setup. A macro input that the design ties off has
# no path to time and is counted apart.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  if {[string trim $log] ne ""} {
    utl::error FLW 3 "check_setup is not clean"
  }
  set endpoints [concat [all_outputs] [all_registers -data_pins] [get_pins -quiet */ENA]]
  set open {}
  set tied 0
  foreach endpoint $endpoints {
    if {[get_property $endpoint slack_max] ne "INF" && [get_property $endpoint slack_min] ne "INF"} {
      continue
    }
    if {[is_tied_off [get_full_name $endpoint]]} {
      incr tied
    } else {
      lappend open [get_full_name $endpoint]
    }
  }
  if {[llength $open]} {
    utl::error FLW 4 "[llength $open] endpoints unconstrained, first [lindex $open 0]"
  }
  utl::info FLW 12 "every endpoint constrained but $tied tied-off macro inputs"
}

proc is_tied_off {pin_name} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# stage report
proc report_stage {name} {
  global report_dir
  set file $report_dir/$name.rpt
  set setup_wns [sta::worst_slack -max -corner ss]
  set setup_tns [sta::total_negative_slack -max -corner ss]
  set hold_wns [sta::worst_slack -min -corner ff]
  set kinds [cell_kinds]
  set vts [vt_counts]

  set stream [open $file w]
  puts $stream "stage $name"
  puts $stream [format "setup wns %.1f ps, tns %.1f ps (SS)" $setup_wns $setup_tns]
  puts $stream [format "hold wns %.1f ps (FF)" $hold_wns]
  puts $stream ""
  dict for {kind count} $kinds {
    puts $stream [format "%-12s %9s" $kind $count]
  }
  dict for {vt count} $vts {
    puts $stream [format "%-12s %9d %5.1f%%" $vt $count [expr {100.0 * $count / max(1, [dict get $kinds total])}]]
  }
  close $stream

  report_checks -scenes ss -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance input_pin fanout} -digits 1 >> $file
  report_checks -scenes ff -path_delay min -group_path_count 3 -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file

}

# supply connections and grid
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 5 "[llength $open] supply pins unconnected, first [lindex $open 0]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Vt caps
proc check_vt_limits {} {
  global vt_limits
  set counts [vt_counts]
  set total [dict get [cell_kinds] total]
  dict for {vt limit} $vt_limits {
    set share [expr {double([dict get $counts $vt]) / $total}]
    if {$share > $limit} {
      utl::error FLW 14 [format "%s holds %.1f%% of the cells, over %.0f%%" $vt [expr {100 * $share}] [expr {100 * $limit}]]
    }
  }
}

# macro legality
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[lindex [$block getRows] 0] getSite] getWidth]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      utl::error FLW 6 "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 7 "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $grid} {
      utl::error FLW 8 "macro $name is off the site grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [$box xMax] > [lindex $other_box 0] &&
          [$box yMin] < [lindex $other_box 3] && [$box yMax] > [lindex $other_box 1]} {
        utl::error FLW 9 "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
