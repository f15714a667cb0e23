# One-corner sta session of a level, flat when the tile netlist is given

source [file join [file dirname [file dirname [file normalize [info script]]]] lib platform.tcl]
set tile_master dot_tile

proc fail_to_run {message} {
  global check_name
  puts "$check_name ERROR: $message"
  exit 2
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail_to_run "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file exists $path]} {
    fail_to_run "missing $path"
  }
  return $path
}

# The FF logic libraries carry non-unate arcs that SS lacks (STA-1111), and
# some cells a timing group on an output (STA-1212). Neither changes a
# figure that these scripts report.
suppress_msg 1111 1212

set corner [setting OWN_CORNER]
if {$corner ni {ss tt ff}} {
  fail_to_run "OWN_CORNER is $corner, not ss, tt or ff"
}
set design [setting OWN_DESIGN]
set netlist [need_file [setting OWN_NETLIST]]
set spef [need_file [setting OWN_SPEF]]
set sdc_files [setting OWN_SDC]
set flat [expr {[info exists ::env(OWN_BLOCK_NETLIST)] && $::env(OWN_BLOCK_NETLIST) ne ""}]

# libraries
foreach file [corner_libs {LVT RVT SLVT} [string toupper $corner]] {
  read_liberty [need_file $file]
}
if {$design eq "dot_engine"} {
  # The SRAMs have a typical view only, which serves both corners.
  read_liberty [need_file $lib_dir/fakeram_256x128.lib]
  read_liberty [need_file $lib_dir/fakeram7_64x256.lib]
  if {!$flat} {
    read_liberty [need_file [setting OWN_BLOCK_LIB_[string toupper $corner]]]
  }
}

# netlists
if {$flat} {
  read_verilog [need_file $::env(OWN_BLOCK_NETLIST)]
}
read_verilog $netlist
link_design $design
set tiles {}
if {$design eq "dot_engine"} {
  set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name==$tile_master" *] {get_full_name $cell}]]
}

# parasitics, one set of RC for both corners
read_spef $spef
if {$flat} {
  set block_spef [need_file [setting OWN_BLOCK_SPEF]]
  foreach tile $tiles {
    read_spef -path $tile $block_spef
  }
}

# The data comes after clock tree synthesis, so the port budgets of the
# SDC count from the mean clock arrival at the registers.
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc [need_file $file]
}
set_propagated_clock [all_clocks]
