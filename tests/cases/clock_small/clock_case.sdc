create_clock -name core_clk -period 8.474 [get_ports core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_input_delay -clock core_clk 1.0 [get_ports {d rst_n}]
set_output_delay -clock core_clk 1.0 [get_ports q]
