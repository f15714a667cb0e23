# The ECO's tile lead correction on the routed top, with an order window
# that no buffer size can meet, must stop with its own message

source [file join [file dirname [info script]] .. lib openroad.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/top/slices.tcl
source $flow_dir/top/margins.tcl
source $flow_dir/tile/clock.tcl
source $flow_dir/top/clock.tcl

open_stage $build_dir/5_route.odb $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_stage_parasitics $build_dir/5_route.spef $sdc_file

set top_tile_lead_window {100.0 115.0}
if {![catch {correct_tile_leads $top_tile_order_step} result]} {
  puts "not caught: lead window {100 115} accepted"
  exit 1
} elseif {![string match "*FLW-0132*" $result]} {
  puts "caught by another message: $result"
  exit 1
}
puts "caught: lead window {100 115} (FLW-0132)"
