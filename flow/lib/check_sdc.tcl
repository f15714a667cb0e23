# Reads a further mode's SDC on the placed level and fails on any warning
source [file join [file dirname [info script]] openroad.tcl]

set sdc $::env(CHECK_SDC)
open_stage $build_dir/3_place.odb $sdc
set stream [open $build_dir/reports/check_sdc.txt a]
puts $stream "$sdc read on 3_place.odb without warnings"
close $stream
