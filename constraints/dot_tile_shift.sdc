# dot_tile scan shift at 100 MHz (SDC units are ps and fF)

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source [file join [file dirname [info script]] dot_tile_common.sdc]

# Ports carry 40% of the shift period outside the tile. The scan enable has no
# case analysis, so its path to every SE pin is held to this budget as well.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 [concat $row_inputs $control_inputs]

# Same 25 ps of hold margin on the abutted north hop as in functional mode.
set_input_delay {*}$outside -min -25 $north_inputs

set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
