# Two-level timing test: top constraints

# Read the period and the open output from the test's environment
set tiny_period 300
if {[info exists ::env(AFC_TEST_PERIOD)]} {
  set tiny_period $::env(AFC_TEST_PERIOD)
}
create_clock -name clk -period $tiny_period [get_ports clk]
set_clock_uncertainty -setup 10 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# Budget the ports
set_input_delay -clock clk -max 100 [get_ports in_i]
set_input_delay -clock clk -min 80 [get_ports in_i]
if {![info exists ::env(AFC_TEST_OPEN_OUTPUT)]} {
  set_output_delay -clock clk -max 50 [get_ports out_o]
  set_output_delay -clock clk -min 0 [get_ports out_o]
}
