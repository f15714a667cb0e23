# dot_tile settings

set design dot_tile
set clock_period 889
set thread_count 8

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
# The functional SDC holds scan_en low. The flow frees it with a small input
# delay, so that hold repair also sees the shift paths.
set released_cases {scan_en 100}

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

# clock tree
set cts_sources [list $flow_dir/tile/slices.tcl $flow_dir/tile/clock.tcl]
set clock_tree_commands {build_clock_tree buffer_gated_clocks}
set clock_wire_layer M5
set clock_buffer BUFx12f_ASAP7_75t_L
# From the flops up, the chain that stands in for a clock gate on the flops
# without one. It matches the gated branches within a few ps at SS and FF.
set clock_delay_cells {BUFx12f_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set gated_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Extraction took about 3 ps of a 5 ps margin, and flat timing at the top
# reads hold inside a block 4 to 6 ps worse.
set hold_margin 8

# routing
# Signals and the tree stay at or below M6, the tile's top layer, and M1 is
# left to the cells.
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25

# final
set final_sources [list $flow_dir/tile/slices.tcl $flow_dir/tile/clock.tcl]
set final_checks {{report_slices $report_dir/6_final_slices.txt}}
set final_reports {{report_clock_tree $report_dir/6_final_tree.rpt}}
