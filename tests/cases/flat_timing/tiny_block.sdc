# Two-level timing test: block constraints

create_clock -name clk -period 300 [get_ports clk]
set_clock_uncertainty -setup 10 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# Budget the ports
set_input_delay -clock clk -max 100 [get_ports bus_i]
set_input_delay -clock clk -min 60 [get_ports bus_i]
set_output_delay -clock clk -max 100 [get_ports {bus_o q_o}]
set_output_delay -clock clk -min 0 [get_ports {bus_o q_o}]
