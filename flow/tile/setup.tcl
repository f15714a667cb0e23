# dot_tile settings

set design dot_tile
set clock_period 889

# synthesis
set synth_vts {LVT SLVT}
set vt_limits {SLVT 0.32}
set synth_args [list -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
# platform value, four BUFx2 inputs
set abc_load_ff 3.898
set synth_blackboxes {}
set synth_blackbox_views {}

# constraints
set sdc_file constraints/dot_tile_func.sdc

# views beyond the kit
set extra_lefs {}
set extra_libs {}

# floorplan
set core_utilization 0.58
set core_aspect [expr {117.0 / 41.0}]
set core_margin_x 0.54
set core_margin_y 0.54

# placement
set place_density 0.64
set max_fanout 24
set setup_margin 0
set place_sources [list $flow_dir/tile/slices.tcl]
set pre_place_commands {place_slice_registers}
set post_place_commands {{report_slices $report_dir/3_place_slices.txt}}
