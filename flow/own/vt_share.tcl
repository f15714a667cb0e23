# SLVT share of the standard cells of a level

set limit_percent 32.0

proc fail_to_run {message} {
  puts "VT SHARE ERROR: $message"
  exit 2
}

if {![info exists ::env(OWN_DB)]} {
  fail_to_run "OWN_DB is not set"
}
set db_file $::env(OWN_DB)
if {![file exists $db_file]} {
  fail_to_run "missing $db_file"
}
if {[catch {read_db $db_file} message]} {
  fail_to_run $message
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail_to_run "$db_file holds no design"
}

# Macros and hardened blocks belong to no Vt. Fill, decap and taps are
# left out because they switch nothing.
set counts [dict create L 0 R 0 SL 0]
set left_out 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] ||
      [string match DECAP* $name]} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
    lappend unknown $name
    continue
  }
  dict incr counts $tag
}
if {[llength $unknown]} {
  fail_to_run "[llength $unknown] cells of no known Vt, first [lindex $unknown 0]"
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  fail_to_run "no standard cell in $db_file"
}

puts "design [$block getName] ($db_file)"
puts [format "%-6s %8s %7s" vt cells share]
foreach {tag vt} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $tag]
  puts [format "%-6s %8d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts [format "%-6s %8d   (%d fill, decap, tap and macro instances left out)" total $total $left_out]

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit_percent} {
  puts [format "VT SHARE FAIL: SLVT %.1f%% of cells, limit %.0f%%" $share $limit_percent]
  exit 1
}
puts [format "VT SHARE PASS: SLVT %.1f%% of cells, limit %.0f%%" $share $limit_percent]
exit 0
