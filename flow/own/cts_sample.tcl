# Stock clock tree on a copy of a placed level, as test data for the clock report
source flow/lib/platform.tcl
set_thread_count 2

define_corners ss ff
foreach corner {ss ff} {
  set extra OWN_EXTRA_LIBS_[string toupper $corner]
  set files [corner_libs {LVT RVT SLVT} [string toupper $corner]]
  if {[info exists ::env($extra)]} {
    lappend files {*}$::env($extra)
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_db $::env(OWN_DB)
read_sdc $::env(OWN_SDC)
source $rc_script

foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells -quiet $pattern]
}

set buffer BUFx4_ASAP7_75t_L
clock_tree_synthesis -buf_list $buffer -root_buf $buffer -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold and setup repair, so that a clean sample can pass the timing check.
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_latency -scenes ss
write_db $::env(OWN_OUT)
