# Hold repair of the scan hops and the FIFO synchronizers' inputs in test mode, for the stages that repair on the mode's own constraints.
#
# The mode's constraints hold test_mode low, so the scan enable is a constant and no path
# reaches a scan input: run m3's sign-off found 20 hops at up to -0.49 ns of shift hold at the
# fast corner. test_mode and the instruction register are released here, and the test clock
# muxes pass their group clocks alone (the mode's constraints cut that arc), so that each hop
# is timed between the same clock trees as in shift mode. Only the scan inputs are repaired:
# every other endpoint, and the chain heads from the pins, are left out, since releasing test
# mode also times paths that no mode has. The caller reads the mode's constraints again after.
proc hte_scan_hold_repair {} {
  unset_case_analysis [get_pins u_core.u_test_mode.u_cell/X]
  foreach cell [get_cells -hierarchical *u_tap*] {
    if {[regexp {u_tap[./]ir(?:_reg)?\[(\d)\]} [get_full_name $cell]]} {
      unset_case_analysis [get_pins -of_objects $cell -filter "lib_pin_name == Q"]
    }
  }
  set clock_muxes [get_cells -hierarchical *_clock_mux*.u_cell]
  set_case_analysis 1 [get_pins -of_objects $clock_muxes -filter "lib_pin_name == S"]
  set test_muxes [get_cells -hierarchical *u_clkrst.u_*_clock_mux*.u_cell]
  unset_disable_timing -from A1 -to X $test_muxes
  set_disable_timing -from A0 -to X $test_muxes
  # The synchronizers' first stages are repaired too. In test mode the port-side registers take
  # group 2's clock through the test clock mux, 1.6 ns after the core-side registers of the same
  # group, and run n3's sign-off found the ingest read pointer 0.75 ns short of hold into
  # u_sync_rd in shift and capture mode at the slow corner (run n4: the ingest's request into
  # u_sync_request, -0.52 ns). In the functional mode these inputs are crossings with bounds of
  # 8 ns and more, which a hold buffer does not approach.
  set other_endpoints {}
  set sync_inputs 0
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[get_property $pin lib_pin_name] eq "SCD"} {
      continue
    }
    if {[get_property $pin lib_pin_name] eq "D" && [string match "*.u_sync_*.stage_1*" $name]} {
      incr sync_inputs
      continue
    }
    lappend other_endpoints $pin
  }
  if {$sync_inputs == 0} {
    utl::error FLW 962 "scan hold repair: no synchronizer first stage found"
  }
  # The chain heads' scan inputs are timed as the tester drives them: 0.0 ns after the edge at
  # the core_clk pad (interface reference, scan test), into the group clock behind its gate.
  # Shift mode's constraints say the same with -source_latency_included; run n3 had no repair
  # on these paths and its chain heads were 0.72 ns short of hold at the fast corner.
  set scan_in_ports [get_ports {smp_data[0] smp_data[1] smp_data[2] smp_data[3] smp_data[4] smp_data[5] smp_data[6] smp_data[7]}]
  set_input_delay -clock core_clk -min 0.0 -add_delay $scan_in_ports
  set_false_path -hold -to $other_endpoints
  set_false_path -hold -to [all_outputs]
  set scan_in_names [lmap port $scan_in_ports {get_full_name $port}]
  set other_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $scan_in_names} {
      lappend other_inputs $port
    }
  }
  set_false_path -hold -from $other_inputs
  utl::info FLW 942 "scan hold repair: [llength $test_muxes] test clock muxes on their group clocks, $sync_inputs synchronizer inputs, [llength $other_endpoints] other endpoints left out"
  report_worst_slack -min
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
  unset_path_exceptions -hold -to $other_endpoints
  unset_path_exceptions -hold -to [all_outputs]
  unset_path_exceptions -hold -from $other_inputs
  unset_input_delay -clock core_clk -min $scan_in_ports
  unset_disable_timing -from A0 -to X $test_muxes
  unset_case_analysis [get_pins -of_objects $clock_muxes -filter "lib_pin_name == S"]
}
