# dot_engine, functional mode (ps, fF)

create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {in_ready in_error scan_out[*]}]
set_load 10 [get_ports {out_data[*] out_valid out_last out_tag[*]}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros come with a typical view only, so they get twice the
# derate of the characterized cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Functional mode never shifts, so the scan enable is held low. Its own path
# to the SE pins and the tiles is timed in shift mode.
set_case_analysis 0 [get_ports scan_en]

# Port delays count from the mean clock arrival at the registers, so they
# follow the tree once it is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west stream
set west_inputs [get_ports {in_data[*] in_valid in_last}]
set west_outputs [get_ports {in_ready in_error}]
set_input_delay {*}$outside -max 355 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 355 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# south stream
set south_inputs [get_ports out_ready]
set south_outputs [get_ports {out_data[*] out_valid out_last out_tag[*]}]
set_input_delay {*}$outside -max 445 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 445 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# reset and scan
set scan_inputs [get_ports {scan_in[*]}]
set test_inputs [get_ports {rst_n scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 445 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 445 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# With scan_en held low no scan_in bit reaches a register, a macro or an
# output, as make own-scan-func-tile and own-scan-func-top prove on the
# netlists. Setup from scan_in is therefore given a second cycle in this
# mode, and hold stays at the launch edge, since a clocked port keeps its
# hold check.
set_multicycle_path -setup 2 -from $scan_inputs
set_multicycle_path -hold 1 -from $scan_inputs
