# Hold repair of the scan hops, for the stages that repair on the mode's own constraints.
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
  set other_endpoints {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "SCD"} {
      lappend other_endpoints $pin
    }
  }
  set_false_path -hold -to $other_endpoints
  set_false_path -hold -to [all_outputs]
  set_false_path -hold -from [all_inputs]
  utl::info FLW 942 "scan hold repair: [llength $test_muxes] test clock muxes on their group clocks, [llength $other_endpoints] other endpoints left out"
  report_worst_slack -min
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
  unset_path_exceptions -hold -to $other_endpoints
  unset_path_exceptions -hold -to [all_outputs]
  unset_path_exceptions -hold -from [all_inputs]
  unset_disable_timing -from A0 -to X $test_muxes
  unset_case_analysis [get_pins -of_objects $clock_muxes -filter "lib_pin_name == S"]
}
