# Global routing in place of the flow's own stage, run with 'make run RUN_SCRIPT=...', so that
# repair runs on global-route parasitics. The route must end without overflow: the detailed
# router starts from no other (the last incremental route and the antenna repair stop on overflow). With ten congestion iterations trial q1 kept 91
# overflows at the supply-pin gap of the turned SRAMs, where FastRoute sees no Metal5 track
# across the macro; with fifty it routed them round and ended at none (runs/r09).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 50 -allow_congestion -verbose

# Design and timing repair on global route parasitics, as the flow's own stage does. Without it
# (run m) the sign-off found the MBIST write-data bit's buffer chain, built at placement, at
# -3.71 ns of setup and slews up to 6.4 ns on routed parasitics. The paths to the forwarded
# out_clk are left out of repair here for the reason given in post_cts.tcl.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_false_path -to [get_clocks out_clk]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing_helper

# Scan hops get their hold repair here. The mode's constraints hold test_mode low, so the scan
# enable is a constant and no path reaches a scan input: run m3's sign-off found 20 hops at
# up to -0.49 ns of shift hold at the fast corner. test_mode and the instruction register are
# released and the test clock muxes held on their group clocks, so that each hop is timed
# between the same gated trees as in shift mode. Only the scan inputs are repaired: every
# other endpoint, and the chain heads from the pins, are left out of this hold repair, since
# releasing test mode also times paths that no mode has.
unset_case_analysis [get_pins u_core.u_test_mode.u_cell/X]
foreach cell [get_cells -hierarchical *u_tap*] {
  if {[regexp {u_tap[./]ir(?:_reg)?\[(\d)\]} [get_full_name $cell]]} {
    unset_case_analysis [get_pins -of_objects $cell -filter "lib_pin_name == Q"]
  }
}
set clock_muxes [get_cells -hierarchical *_clock_mux*.u_cell]
set_case_analysis 1 [get_pins -of_objects $clock_muxes -filter "lib_pin_name == S"]
set other_endpoints {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "SCD"} {
    lappend other_endpoints $pin
  }
}
set_false_path -hold -to $other_endpoints
set_false_path -hold -to [all_outputs]
set_false_path -hold -from [all_inputs]
utl::info FLW 942 "scan hold repair: [llength $clock_muxes] clock muxes on their group clocks, [llength $other_endpoints] other endpoints left out"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
unset_path_exceptions -hold -to $other_endpoints
unset_path_exceptions -hold -to [all_outputs]
unset_path_exceptions -hold -from [all_inputs]
unset_case_analysis [get_pins -of_objects $clock_muxes -filter "lib_pin_name == S"]
read_sdc $::env(HTE_SDC_FILE)
set_propagated_clock [all_clocks]
set_false_path -to [get_clocks out_clk]
estimate_parasitics -global_routing

global_route -start_incremental
detailed_placement
global_route -end_incremental
unset_path_exceptions -to [get_clocks out_clk]

# Antennas are repaired here, on the global route, so that the detailed router routes the
# diodes with everything else. Repaired after the detailed route instead (the flow's default),
# the diodes and their reroutes took run m from 4 router markers to 151 (150 shorts) over the
# further rounds of ten iterations. (In run p this repair had not finished one iteration in 20 minutes: the
# unbuffered scan enable net of 6,855 pins; it is buffered since run m.)
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
