# Netlist and estimated parasitics of a database, for the sta scripts
source flow/lib/platform.tcl
set_thread_count 2

proc fail_to_run {message} {
  puts "EXPORT ERROR: $message"
  exit 2
}

foreach name {OWN_DB OWN_NETLIST} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
if {![file exists $::env(OWN_DB)]} {
  fail_to_run "missing $::env(OWN_DB)"
}

foreach file [corner_libs {LVT RVT SLVT} SS] {
  read_liberty $file
}
if {[info exists ::env(OWN_EXTRA_LIBS)]} {
  foreach file $::env(OWN_EXTRA_LIBS) {
    read_liberty $file
  }
}
read_db $::env(OWN_DB)
write_verilog $::env(OWN_NETLIST)

# Placement parasitics stand in until the level is routed and extracted.
if {[info exists ::env(OWN_SPEF)]} {
  source $rc_script
  estimate_parasitics -placement -spef_file $::env(OWN_SPEF)
}
