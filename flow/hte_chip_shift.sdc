# The core clock pad runs at 100 MHz and each scan group's gate passes one pad cycle in four.
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]

# group clocks on the gate outputs; each definition also keeps core_clk out of its group
for {set group 0} {$group < 4} {incr group} {
  set gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_clkrst*u_gate_${group}*]
  if {[llength $gate] != 1} {
    error "[llength $gate] clock gates found for group $group"
  }
  set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  create_generated_clock -name shift_clk$group -source [get_ports core_clk] \
    -edges [list [expr {2 * $group + 1}] [expr {2 * $group + 2}] [expr {2 * $group + 9}]] $output
}
set_clock_uncertainty -setup 1.20 [get_clocks shift_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks shift_clk*]
set core_clocks [get_clocks {core_clk shift_clk*}]

source flow/hte_chip_common.sdc

# The TAP holds SCAN_MODE and smp_valid is scan_en, held high. rst_n stays high while
# the chains shift.
hold_test_mode 1 0
hold_instruction 0x4
set_case_analysis 1 [get_ports smp_valid]
set_case_analysis 1 [get_ports rst_n]
set_input_delay -clock core_clk -max 4.0 [get_ports rst_n]
set_input_delay -clock core_clk -min 0.0 [get_ports rst_n]

# Every scan flop loads SCD here, so no path into a D pin can change a flop. The scan inputs'
# paths into D pins are cut: each reaches its port register through the delay cells of the
# functional input hold, from its own group's clock into group 2's (smp_data[3] from shift_clk1
# into port_data[3] on shift_clk2). Capture mode times the same paths on one clock.
set scan_inputs {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_inputs [get_ports smp_data[$chain]]
}
set_false_path -from $scan_inputs -to [unselected_scan_inputs 1]

# The port registers' test clock muxes pass their group clocks. Their smp_clk inputs are cut
# too, because check_setup ignores case analysis and would see two clocks on every port register.
set_disable_timing -from A0 -to X [get_cells -hierarchical *u_clkrst.u_*_clock_mux*.u_cell]

# scan chains, two per group on smp_data[7:0] and out_data[7:0]
# The tester drives a scan input 0.0 to 4.0 ns after a shift edge of its group at the core_clk
# pad, and reads a scan output 4.5 ns before the group's next one (interface reference, scan
# test). The inputs are timed from core_clk, the pad's own clock: the group clocks are generated
# at their gates, and an input delay on one of them starts one group-clock latency after the pad
# edge (0.74 ns at the fast corner, about 2 ns at the slow one), so that a chain head 0.72 ns
# short of hold at the fast corner read as met on run n3, where the netlist simulation of
# runs/r13_netlist_sims.rst failed on it. From core_clk the timer also takes the pad edge just
# before the group's own for setup, which leaves 6 ns where the tester allows 36. The outputs
# keep their group clock, whose next edge is 40 ns away.
for {set chain 0} {$chain < 8} {incr chain} {
  set clock shift_clk[expr {$chain / 2}]
  set_input_delay -clock core_clk -max 4.0 [get_ports smp_data[$chain]]
  set_input_delay -clock core_clk -min 0.0 [get_ports smp_data[$chain]]
  set_output_delay -clock $clock -max 4.5 [get_ports out_data[$chain]]
  set_output_delay -clock $clock -min 0.0 [get_ports out_data[$chain]]
}

# remaining sample port pins, into group 2
set sample_inputs [get_ports smp_valid]
for {set bit 8} {$bit < 32} {incr bit} {
  lappend sample_inputs [get_ports smp_data[$bit]]
}
set_input_delay -clock shift_clk2 -max 4.0 $sample_inputs
set_input_delay -clock shift_clk2 -min 0.0 $sample_inputs
# In test mode the smp_ready register takes group 2's clock like the other port registers.
set_output_delay -clock shift_clk2 -max 4.5 [get_ports smp_ready]
set_output_delay -clock shift_clk2 -min 0.0 [get_ports smp_ready]

# The echo on out_clk must also leave within the port's budget of its smp_clk edge.
set_output_delay -clock smp_clk -max 4.5 [get_ports out_clk]
set_output_delay -clock smp_clk -min 0.0 [get_ports out_clk]

# remaining output port pins, from group 3
set group_outputs [get_ports out_valid]
for {set bit 8} {$bit < 16} {incr bit} {
  lappend group_outputs [get_ports out_data[$bit]]
}
set_output_delay -clock shift_clk3 -max 4.5 $group_outputs
set_output_delay -clock shift_clk3 -min 0.0 $group_outputs
