# dot_tile functional mode at 1.125 GHz (SDC units are ps and fF)

create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode never shifts, so the scan enable is held low. Its own timing
# to the SE pins is checked in shift mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dot_tile_common.sdc]

# Every port carries half a period outside the tile, counted from the mean
# clock arrival at the tile registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 445 $data_inputs
set_input_delay {*}$outside -min 0 [concat $row_inputs $control_inputs]

# The north inputs come from the tile above over an abutted hop, so their
# minimum is set 25 ps early to make hold repair leave 25 ps of margin at FF.
set_input_delay {*}$outside -min -25 $north_inputs

set_output_delay {*}$outside -max 445 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
