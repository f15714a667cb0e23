# dot_tile ports by interface, shared by every mode

set row_inputs [get_ports {row_data[*] row_valid[*] row_first[*] row_last[*]}]
set control_inputs [get_ports {drain_shift rst_n scan_en scan_in[*]}]
set north_inputs [get_ports {col_in_data[*] col_in_valid[*] drain_in[*]}]
set south_outputs [get_ports {col_out_data[*] col_out_valid[*] drain_out[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set data_inputs [concat $row_inputs $control_inputs $north_inputs]
set data_outputs [concat $south_outputs $scan_outputs]

# loads and drivers
set_load 4 $data_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat [get_ports clk] $data_inputs]
