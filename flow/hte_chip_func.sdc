create_clock -name core_clk -period 8.474 [get_ports core_clk]
set_clock_uncertainty -setup 0.255 [get_clocks core_clk]
set core_clocks [get_clocks core_clk]

source flow/hte_chip_common.sdc

# The TAP holds IDCODE, so test_mode and extest are low.
hold_test_mode 0 0
hold_instruction 0x1

# sample port
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay -clock smp_clk -max 4.0 $sample_inputs
set_input_delay -clock smp_clk -min 0.0 $sample_inputs
set_output_delay -clock smp_clk -max 4.5 [get_ports smp_ready]
set_output_delay -clock smp_clk -min 0.0 [get_ports smp_ready]

# The port registers' test clock muxes pass smp_clk. Their group clock inputs are cut too,
# because check_setup ignores case analysis and would see two clocks on every port register.
set_disable_timing -from A1 -to X [get_cells -hierarchical *u_clkrst.u_*_clock_mux*.u_cell]

# scan_en is test_mode & smp_valid, so it is low here and every scan flop loads D, and no path
# into an SCD pin can change a flop. Their hold checks are cut at sign-off only: the flow reads
# this file alone, and its hold repair on them covers the scan hops that shift mode times on
# the same clock edges. Setup stays, which keeps the bound on hops between clocks.
if {[info exists ::SIGNOFF_MODE]} {
  set_false_path -hold -to [unselected_scan_inputs 0]
}

# The scan inputs' paths into SCD pins get a bound of their own: scan_en is held low, so each
# flop's own mux ignores SCD (at sign-off, unselected_scan_inputs reads SCE at 0 on every scan
# flop), and shift mode times these paths from the pad edge. The hold delay that they need there,
# up to about 3 ns at the slow corner, met this mode's 8 ns bound between smp_clk and the core,
# which is for the port's functional paths (run n4's global route stage read -0.27 ns on a chain
# head). The flow reads this file before the scan flops exist, so there the SCD pins are found
# by name.
# The bound runs through the scan inputs' pads: one from the ports themselves made them
# asynchronous inputs to the crossing check, and one from smp_clk matched no path.
set scan_in_pads [get_pins {u_pads.u_pad_smp_data_0.u_cell/p2c u_pads.u_pad_smp_data_1.u_cell/p2c u_pads.u_pad_smp_data_2.u_cell/p2c u_pads.u_pad_smp_data_3.u_cell/p2c u_pads.u_pad_smp_data_4.u_cell/p2c u_pads.u_pad_smp_data_5.u_cell/p2c u_pads.u_pad_smp_data_6.u_cell/p2c u_pads.u_pad_smp_data_7.u_cell/p2c}]
if {[info exists ::SIGNOFF_MODE]} {
  set_max_delay 12.0 -ignore_clock_latency -through $scan_in_pads \
    -to [unselected_scan_inputs 0]
} else {
  set scan_data_pins [get_pins -quiet -hierarchical */SCD]
  if {[llength $scan_data_pins] > 0} {
    set_max_delay 12.0 -ignore_clock_latency -through $scan_in_pads \
      -to $scan_data_pins
  }
}

# reset
# rst_n is asserted asynchronously and released through a two-flop synchronizer per domain.
# 8 ns keeps its release inside one core period.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# output port
# The echo on out_clk must also leave within the port's budget of its smp_clk edge.
set_output_delay -clock smp_clk -max 4.5 [get_ports out_clk]
set_output_delay -clock smp_clk -min 0.0 [get_ports out_clk]
set_output_delay -clock out_clk -max 4.5 [get_ports {out_valid out_data[*]}]
set_output_delay -clock out_clk -min 0.0 [get_ports {out_valid out_data[*]}]
