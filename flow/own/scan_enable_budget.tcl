# Budget of scan_en in shift mode at one corner, the top flat or the tile alone
set check_name "SCAN ENABLE BUDGET"
source [file join [file dirname [info script]] sta_session.tcl]

if {$design eq "dot_engine" && !$flat} {
  fail_to_run "the top is read flat only, with OWN_BLOCK_NETLIST and OWN_BLOCK_SPEF, to reach the SE pins in the tiles"
}

# The OCV of the flat timing run, so that the slacks agree with its report
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set side [expr {$corner eq "ss" ? "max" : "min"}]
set check [expr {$corner eq "ss" ? "setup" : "hold"}]

proc number {value what} {
  if {![string is double -strict $value]} {
    fail_to_run "no $what"
  }
  return $value
}

# The edge that the SDC's port budgets count from is the clock arrival at the
# register that at_mean_arrival chose while the SDC was read. Only its rising
# edge counts, because its fall arrives half a period later.
set references [array names ::clock_arrival::chosen]
if {[llength $references] != 1} {
  fail_to_run "[llength $references] reference registers in the SDC, one expected"
}
set reference_pin $::clock_arrival::chosen([lindex $references 0])
set reference [get_full_name $reference_pin]
set edge [number [get_property $reference_pin arrival_${side}_rise] "clock arrival at $reference"]

# port
set port [get_ports -quiet scan_en]
if {![llength $port]} {
  fail_to_run "no scan_en port in $design"
}
set port_times {}
foreach from {-rise_from -fall_from} {
  foreach path_end [find_timing_paths $from $port -path_delay $side -group_path_count 1] {
    lappend port_times [get_property [lindex [get_property $path_end points] 0] arrival]
  }
}
if {![llength $port_times]} {
  fail_to_run "no $check path from scan_en"
}
set port_time [number [tcl::mathfunc::$side {*}$port_times] "arrival at scan_en"]

# SE pins by owner
if {$flat} {
  set owners [concat top $tiles]
} else {
  set owners [list $design]
}
set owner_of {}
set pin_count {}
foreach pin [get_pins -hierarchical -filter "name==SE"] {
  set name [get_full_name $pin]
  if {![regexp {^(u_tile_\d+)/} $name -> owner]} {
    set owner [lindex $owners 0]
  }
  dict set owner_of $name $owner
  dict incr pin_count $owner
}
foreach owner $owners {
  if {![dict exists $pin_count $owner]} {
    fail_to_run "no SE pin found in $owner"
  }
}

# Worst path to each endpoint that scan_en reaches. The path count is a cap
# only, far above the SE pins of the flat top.
set reached {}
set others 0
foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1] {
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack]} {
    continue
  }
  set endpoint [get_full_name [get_property $path_end endpoint]]
  if {![dict exists $owner_of $endpoint]} {
    incr others
    continue
  }
  if {![dict exists $reached $endpoint] || $slack < [dict get $reached $endpoint]} {
    dict set reached $endpoint $slack
  }
}
set worst {}
set count {}
dict for {endpoint slack} $reached {
  set owner [dict get $owner_of $endpoint]
  dict incr count $owner
  if {![dict exists $worst $owner] || $slack < [lindex [dict get $worst $owner] 0]} {
    dict set worst $owner [list $slack $endpoint]
  }
}
foreach owner $owners {
  if {![dict exists $worst $owner]} {
    fail_to_run "no $check path from scan_en to the SE pins of $owner"
  }
}

# A hierarchical pin carries no arrival, so a tile pin is timed at the first
# loads of scan_en inside the tile.
proc entry_loads {tile} {
  set net_name [expr {$tile eq "" ? "scan_en" : "$tile/scan_en"}]
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net_name]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    if {$tile eq "" || [string first "$tile/" [get_full_name $pin]] == 0} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    fail_to_run "no load of $net_name found"
  }
  return $loads
}

# Arrival at the pin and the bound that the tile sets there, both from the
# edge: the latest arrival allowed at SS, the earliest at FF.
proc tile_pin {tile} {
  global side edge
  set arrival ""
  set bound ""
  foreach load [entry_loads $tile] {
    foreach transition {rise fall} {
      set name "[get_full_name $load] $transition"
      set time [number [get_property $load arrival_${side}_$transition] "arrival at $name"]
      set slack [number [get_property $load slack_${side}_$transition] "slack at $name"]
      if {$side eq "max"} {
        set limit [expr {$time + $slack}]
        set arrival [expr {$arrival eq "" ? $time : max($arrival, $time)}]
        set bound [expr {$bound eq "" ? $limit : min($bound, $limit)}]
      } else {
        set limit [expr {$time - $slack}]
        set arrival [expr {$arrival eq "" ? $time : min($arrival, $time)}]
        set bound [expr {$bound eq "" ? $limit : max($bound, $limit)}]
      }
    }
  }
  return [list [expr {$arrival - $edge}] [expr {$bound - $edge}]]
}

set pins {}
foreach owner $owners {
  if {$owner eq "top"} {
    continue
  }
  dict set pins $owner [tile_pin [expr {$flat ? $owner : ""}]]
}

# table
set bound_label [expr {$side eq "max" ? "latest allowed" : "earliest allowed"}]
puts "design $design, shift mode, corner $corner, $check, [expr {$flat ? "flat with [llength $tiles] tiles" : "one level"}]"
puts [format "reference register %s, edge at %.1f ps, scan_en at the port %.1f ps after it" \
  $reference $edge [expr {$port_time - $edge}]]
puts "scan_en reaches [dict size $reached] of [dict size $owner_of] SE pins and $others other endpoints"
puts "times at the tile pins count from the edge"
puts ""
puts [format "%-10s %11s %12s %12s %12s %17s  %s" owner "SE reached" "pin arrival" "port to pin" \
  "worst $check" $bound_label "worst endpoint"]
foreach owner $owners {
  lassign [dict get $worst $owner] slack endpoint
  set arrival -
  set share -
  set bound -
  if {[dict exists $pins $owner]} {
    lassign [dict get $pins $owner] time limit
    set arrival [format "%.1f ps" $time]
    set share [format "%.1f ps" [expr {$time + $edge - $port_time}]]
    set bound [format "%.1f ps" $limit]
  }
  puts [format "%-10s %11s %12s %12s %12s %17s  %s" $owner "[dict get $count $owner]/[dict get $pin_count $owner]" \
    $arrival $share [format "%.1f ps" $slack] $bound $endpoint]
}
puts ""

# figures
if {!$flat} {
  lassign [dict get $pins $design] time limit
  puts [format "SCAN ENABLE BUDGET %s at %s: pin arrival %.1f ps, worst %s %.1f ps, %s at the pin %.1f ps" \
    $design $corner $time $check [lindex [dict get $worst $design] 0] $bound_label $limit]
  exit 0
}
set arrivals {}
set shares {}
set bounds {}
set tile_worst ""
foreach tile $tiles {
  lassign [dict get $pins $tile] time limit
  lappend arrivals $time
  lappend shares [expr {$time + $edge - $port_time}]
  lappend bounds [list $limit $tile]
  set slack [lindex [dict get $worst $tile] 0]
  if {$tile_worst eq "" || $slack < [lindex $tile_worst 0]} {
    set tile_worst [list $slack $tile]
  }
}
set tightest [lindex [lsort -real -index 0 [expr {$side eq "max" ? "-increasing" : "-decreasing"}] $bounds] 0]
puts [format "SCAN ENABLE BUDGET %s at %s: tile pins %.1f to %.1f ps, top's share %.1f to %.1f ps,\
 worst %s %.1f ps at %s and %.1f ps at the top, %s at a tile pin %.1f ps at %s" \
  $design $corner [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [tcl::mathfunc::min {*}$shares] [tcl::mathfunc::max {*}$shares] \
  $check {*}$tile_worst [lindex [dict get $worst top] 0] $bound_label {*}$tightest]
exit 0
