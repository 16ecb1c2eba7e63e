create_clock -name clk -period 10.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 2.0000 -clock [get_clocks {clk}] -add_delay [get_ports {din}]
set_output_delay 2.0000 -clock [get_clocks {clk}] -add_delay [get_ports {dout}]
set_load -pin_load 0.0500 [get_ports {dout}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {din}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
