# All four groups capture together on a 25 MHz pad clock.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.20 [get_clocks core_clk]
set core_clocks [get_clocks core_clk]

source flow/hte_chip_common.sdc

# The TAP holds SCAN_MODE and smp_valid is scan_en, held low.
hold_test_mode 1 0
hold_instruction 0x4
set_case_analysis 0 [get_ports smp_valid]

# The port registers' test clock muxes pass their group clocks. Their smp_clk inputs are cut
# too, because check_setup ignores case analysis and would see two clocks on every port register.
set_disable_timing -from A0 -to X [get_cells -hierarchical *u_clkrst.u_*_clock_mux*.u_cell]

# sample port
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay -clock core_clk -max 4.0 $sample_inputs
set_input_delay -clock core_clk -min 0.0 $sample_inputs
# In test mode the smp_ready register takes group 2's clock like the other port registers.
set_output_delay -clock core_clk -max 4.5 [get_ports smp_ready]
set_output_delay -clock core_clk -min 0.0 [get_ports smp_ready]

# The echo on out_clk must also leave within the port's budget of its smp_clk edge.
set_output_delay -clock smp_clk -max 4.5 [get_ports out_clk]
set_output_delay -clock smp_clk -min 0.0 [get_ports out_clk]

# output port
set_output_delay -clock core_clk -max 4.5 [get_ports {out_valid out_data[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {out_valid out_data[*]}]
