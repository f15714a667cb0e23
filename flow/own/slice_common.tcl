# Procs shared by the tile and top slice reports

proc fail_to_run {message} {
  puts "SLICE REPORT ERROR: $message"
  exit 2
}

# Synthesized netlist beside the database, unless OWN_SYNTH_NETLIST names
# another one. Both files must be readable.
proc synth_netlist {db_file} {
  set netlist_file [file join [file dirname $db_file] 1_synth.v]
  if {[info exists ::env(OWN_SYNTH_NETLIST)]} {
    set netlist_file $::env(OWN_SYNTH_NETLIST)
  }
  foreach file [list $db_file $netlist_file] {
    if {![file readable $file]} {
      fail_to_run "cannot read $file"
    }
  }
  return $netlist_file
}

# Sets the globals block and dbu
proc open_block {db_file} {
  global block dbu
  if {[catch {read_db $db_file} message]} {
    fail_to_run "$db_file: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail_to_run "$db_file holds no design"
  }
  set dbu [$block getDbUnitsPerMicron]
}

# Flop instances of a Verilog netlist as a dict of name to cell. A line that
# starts like a flop instance but does not parse stops the report.
proc netlist_flops {file} {
  set flops {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*((ASYNC_)?(DFF|SDF)\w*)\s} $line]} {
      continue
    }
    if {![regexp {^\s*(\w+)\s+\\?(\S+)\s*\($} $line -> cell name]} {
      close $stream
      fail_to_run "cannot parse the netlist line: [string trim $line]"
    }
    dict set flops $name $cell
  }
  close $stream
  return $flops
}

# Flop instances of the block as a dict of name, without its escapes, to
# instance
proc database_flops {} {
  global block
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^(ASYNC_)?(DFF|SDF)} [[$inst getMaster] getName]]} {
      dict set flops [string map {\\ {}} [$inst getName]] $inst
    }
  }
  return $flops
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# How far a cell box must move to lie wholly inside a rectangle, in um
proc distance_outside {cell rectangle} {
  lassign $cell cx0 cy0 cx1 cy1
  lassign $rectangle rx0 ry0 rx1 ry1
  set dx [expr {max(0, $rx0 - $cx0, $cx1 - $rx1)}]
  set dy [expr {max(0, $ry0 - $cy0, $cy1 - $ry1)}]
  return [microns [expr {hypot($dx, $dy)}]]
}

proc inside {x y rectangle} {
  lassign $rectangle x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Counts of a tally, zero for a key it lacks
proc tally_counts {tally keys} {
  return [lmap key $keys {
    expr {[dict exists $tally $key] ? [dict get $tally $key] : 0}
  }]
}

# Registers of the database that the netlist lacks, and those outside their
# slice or missing from the database
proc print_register_lists {extra heading outside_lines missing} {
  if {[llength $extra]} {
    puts "[llength $extra] registers of the database are not in the netlist, first [lindex $extra 0]."
  }
  puts ""
  puts "Registers outside their slice: [llength $outside_lines]"
  if {[llength $outside_lines]} {
    puts $heading
    foreach line $outside_lines {
      puts $line
    }
  }
  puts "Registers missing from the database: [llength $missing]"
  foreach name $missing {
    puts "$name  MISS"
  }
  puts ""
}
