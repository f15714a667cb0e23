# Stage checks of the library on spoiled copies of the placed top, each of
# which must stop the check with its own message

source [file join [file dirname [info script]] .. lib openroad.tcl]
source $flow_dir/lib/scan.tcl

open_stage $build_dir/3_place.odb $sdc_file
apply_stage_constraints
set block [ord::get_db_block]
set failures 0

# A spoil passes when the check raises an error that names the message.
proc expect_error {name message command} {
  global failures
  if {![catch {uplevel #0 $command} result]} {
    puts "not caught: $name"
    incr failures
  } elseif {![string match "*$message*" $result]} {
    puts "caught by another message: $name: $result"
    incr failures
  } else {
    puts "caught: $name ($message)"
  }
}

# unspoiled, both checks pass
check_scan_chains {scan_in[*]} {scan_out[*]}
check_constrained

# a top flop taken off its chain
set flop [lindex [scan_flops] 0]
set scan_input [$flop findITerm SI]
set scan_net [$scan_input getNet]
$scan_input disconnect
expect_error "top flop off its chain" FLW-0023 {check_scan_chains {scan_in[*]} {scan_out[*]}}
$scan_input connect $scan_net

# a tile chain left unentered
set tile_input [[$block findInst u_tile_3] findITerm {scan_in[1]}]
set tile_net [$tile_input getNet]
$tile_input disconnect
expect_error "tile chain left out" FLW-0023 {check_scan_chains {scan_in[*]} {scan_out[*]}}
$tile_input connect $tile_net

# a tile chain entered from two chains
set other_input [[$block findInst u_tile_3] findITerm {scan_in[2]}]
set other_net [$other_input getNet]
$other_input disconnect
$other_input connect $tile_net
expect_error "tile chain fork" FLW-0022 {check_scan_chains {scan_in[*]} {scan_out[*]}}
$other_input disconnect
$other_input connect $other_net
check_scan_chains {scan_in[*]} {scan_out[*]}

# a register input without a path
set_false_path -to [get_pins -of_objects [get_cells [$flop getName]] -filter "name==D"]
expect_error "unconstrained register" FLW-0004 check_constrained

if {$failures} {
  utl::error FLW 29 "$failures spoils not caught"
}
utl::info FLW 19 "every spoil caught"
