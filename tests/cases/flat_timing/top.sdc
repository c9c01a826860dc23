create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_input_delay -clock clk -max 100 [get_ports din]
set_input_delay -clock clk -min 60 [get_ports din]
set_output_delay -clock clk -max 100 [get_ports dout]
set_output_delay -clock clk -min 0 [get_ports dout]
