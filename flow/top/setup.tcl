# dot_engine settings

set design dot_engine
set clock_period 889

# synthesis
set synth_vts {LVT SLVT}
set vt_limits {SLVT 0.32}
set synth_args [list -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set abc_load_ff 3.898
set synth_blackboxes {dot_tile}
# The scaling lanes' logic is mapped by ABC on its own, with the kit's area
# script, which maps for delay (flow/lib/synth.tcl).
set synth_abc_groups [list {u_scale_tables.u_lane*} $::env(FLOW_HOME)/scripts/abc_area.script]
set synth_blackbox_views [list \
  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib]

# Copies that synthesis would merge although they serve far apart loads:
# the two feeders' valid lines (tile 0's north edge against every tile's
# west edge), the reset copies, and each scale table's own lookup registers.
set synth_keep_registers {
  u_row_feeder.valid_q
  u_column_feeder.valid_q
  reset_input_q
  reset_output_q
  reset_tile_q
  u_scale_tables.g_select*_index_q
  u_scale_tables.g_select*table_hit_q
}

# constraints
set sdc_file constraints/dot_engine_func.sdc
set shift_sdc_file constraints/dot_engine_shift.sdc
# The functional SDC holds scan_en low. The flow frees it with a small input
# delay, so that hold repair also sees the shift paths.
set released_cases {scan_en 100}

# A tile asks for scan_en about 600 ps before the clock (its SE tree and its
# clock latency), which no path from the port meets at 889 ps. The stages
# and their reports therefore time scan_en as shift uses it, with setup
# over the 10 ns shift period (11 cycles) and hold at the same edge.
set stage_constraints {
  {set_multicycle_path -setup 11 -from [get_ports scan_en]}
  {set_multicycle_path -hold 10 -from [get_ports scan_en]}
}

# views beyond the kit, the tile's from its own run
set tile_views build/dot_tile/views
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}
set sram_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sram_lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set extra_lefs [list $sram_lef_dir/fakeram_256x128.lef $sram_lef_dir/fakeram7_64x256.lef \
  $tile_views/dot_tile.lef]

# The SRAMs have one typical view, which serves both corners. The fast
# corner reads a copy under another library name, since a session keeps
# only the first library of a name.
set sram_copy_dir build/dot_engine/views
if {[info exists ::env(BUILD_DIR)]} {
  set sram_copy_dir $::env(BUILD_DIR)/views
}
set extra_libs [dict create \
  ss [list $sram_lib_dir/fakeram_256x128.lib $sram_lib_dir/fakeram7_64x256.lib \
    $tile_views/dot_tile_ss.lib] \
  ff [list $sram_copy_dir/fakeram_256x128_ff.lib $sram_copy_dir/fakeram7_64x256_ff.lib \
    $tile_views/dot_tile_ff.lib]]

# floorplan
# The north band is sized for the column feeder's deepest slice at about
# 60% rather than 46%, which brings the die under its outline goal.
set core_utilization 0.46
set core_margin 0.54
set macro_row_halo 1.08
set tile_channel 1.08
set north_band 11.34
set south_band 55.56
set west_band 17.28
set compaction_band 16.2

# Room for five hold cells on every SRAM input, in front of its pins. The
# 256x128 inputs are spread along the whole edge, the 64x256 write pins
# crowd into 27 um of it.
set input_sram_halo 2.16

# Stacked input SRAMs abut with their lowest read pins next to the macro
# below, which gives an M4 spacing marker at each, so the stack is spaced.
set input_sram_gap 1.08
set output_sram_halo 6.48

# placement
set place_density 0.55
set place_padding 1
set max_fanout 24
set setup_margin 0
set place_sources [list $flow_dir/top/slices.tcl $flow_dir/top/placement.tcl]
set pre_place_commands {place_feeder_registers place_reset_register}
set stitch_commands {stitch_top_chains}
set post_place_commands {{report_feeder_slices $report_dir/3_place_slices.rpt}}

# routing and power: signals up to M7, M8 and M9 for the supplies
set max_routing_layer M7
set supply_pin_layer M9

# The tiles' chains go straight to ports, the top stitches its own.
set top_chains 8

# clock tree
# The tile's pins are clocked ahead of the top's flops by the tile's own
# insertion, which its final tree report gives.
set tile_tree_report build/dot_tile/reports/6_final_tree.rpt
if {[info exists ::env(TILE_TREE_REPORT)]} {
  set tile_tree_report $::env(TILE_TREE_REPORT)
}
# Clock wires are estimated at 19 ohm and 0.15 fF a um. Against its routed
# database, the banded tree of 516d9d8 read its west and north branches 17
# and 35 ps early on M6's RC, which the feeds' long wires explain, and 3 and
# 9 ps late at this RC.
set clock_wire_rc {0.019 0.15}
set clock_buffer BUFx12f_ASAP7_75t_L
set top_trunk_buffer BUFx24_ASAP7_75t_L
set top_delay_buffer BUFx4_ASAP7_75t_L
# The tile branch runs up the west band, between the hold-cell room of the
# SRAM column and the tiles' west edge.
set tile_branch_x 23.0
set top_trunk_step 120.0
# lead of each tile pin over the one north of it at SS, the window that
# every lead must end in at SS and FF, and the leaf buffer of the earlier
# tile of each pair
set top_tile_order_step 7.5
set top_tile_lead_window {0.0 15.0}
set top_tile_early_leaf BUFx12f_ASAP7_75t_L
# The tile branch's leads come from wire. Routed, they came out up to 19 ps
# longer than estimated on M6's RC in release 1.3, whose tree read within
# 2 ps of its routed leads at all but one crossing with 25 ohm and 0.15 fF
# a um. Its nodes are set on that RC.
set tile_lead_wire_rc {0.025 0.15}
# How far routing stretches the top node's crossing (tiles 3 to 4) depends
# on whether the router takes the node's north leg off the clock layers.
# Ordered 15 ps short, the trimmed die's crossing came out at -7.8 ps (SS)
# with the leg on M6 and M7, and at full share at +29.9 ps with the leg
# partly on M5. Neither could be mended by the ECO at both corners. Half
# the offset left the ECO room at both (run record "dot_engine: the top
# crossing of the tile tree").
set top_tile_lead_offsets {0 0 -7.5}
set top_leaf_size 16
set top_leaf_buffer BUFx12f_ASAP7_75t_L
set top_trim_step 25.0
set top_trim_quantile 1.0
# tree nodes by depth from the leaves, and a repeater every 60 um of branch
set top_node_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set top_repeater_pitch 60.0
set top_gate_cell ICGx3_ASAP7_75t_L
set top_gated_leaf_size 24
set hold_margin 5
set cts_sources [list $flow_dir/top/slices.tcl $flow_dir/tile/clock.tcl $flow_dir/top/clock.tcl]
set clock_tree_commands {build_top_clock_tree hang_srams_on_tree}
set clock_tree_report report_top_clock_tree

# routing
# Signals stay at or below M7, and M1 is left to the cells. The tree is
# routed on M6 and M7 only.
set thread_count 8
set signal_layers M2-M7
set clock_layers M6-M7
set layer_adjustment 0.15
# A few gcells in the west band, where the input SRAMs' read data runs
# down to its muxes, stay over capacity through every extra round, so the
# router stops after 20 and leaves them to detailed routing.
set congestion_iterations 20
set keep_route_markers 1

# final stage, after the ECO and the touch-up
set final_input_stage 5_3_touch
set final_sources $cts_sources
set final_reports {{report_top_clock_tree $report_dir/6_final_tree.rpt}}
