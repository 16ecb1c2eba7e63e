# Global routing in place of the flow's own stage, run with 'make run RUN_SCRIPT=...', so that
# repair runs on global-route parasitics. The route must end without overflow: the detailed
# router starts from no other (the last incremental route and the antenna repair stop on overflow). With ten congestion iterations trial q1 kept 91
# overflows at the supply-pin gap of the turned SRAMs, where FastRoute sees no Metal5 track
# across the macro; with fifty it routed them round and ended at none (runs/r09).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# The worst paths on global-route parasitics, into the stage's log.
proc hte_grt_report {label} {
  puts "global_route_stage: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}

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
# Run n1's sign-off found 122 pins over the slew limit and 14 over capacitance at the slow
# corner after a clean repair here: the routed nets came out longer than their estimate.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# Run n1 left this stage at +0.004 ns of setup and came out of the detailed route at -0.43 ns
# (lane front, 17 endpoints), and 0.15 ns short of hold at SRAM write-data pins at the fast
# corner, so the repair here keeps margins of 0.3 and 0.15 ns for the routing to take.
set ::env(SETUP_SLACK_MARGIN) 0.3
set ::env(HOLD_SLACK_MARGIN) 0.15
repair_timing_helper

source $::env(HTE_FLOW)/scripts/scan_hold.tcl
hte_scan_hold_repair
read_sdc $::env(HTE_SDC_FILE)
set_propagated_clock [all_clocks]
set_false_path -to [get_clocks out_clk]
estimate_parasitics -global_routing

global_route -start_incremental
detailed_placement
global_route -end_incremental
unset_path_exceptions -to [get_clocks out_clk]

# A second round of repair on the route as it now stands. Run n3 left this stage at -0.95 ns of
# setup, after the hold buffers and the scan hold buffers had come in behind the first round and
# no repair saw their routes: its sign-off found -2.67 ns at SRAM 3's address pins, where a hold
# buffer drove a 2.6 mm detour of 536 fF with 4.66 ns of slew (runs/r14_closure_n4.rst). This
# round repairs slew and capacitance, then setup, then hold, on the parasitics of the route that
# goes on to the detailed router. It comes before the antenna repair: after it, repair_design
# stopped on inconsistent parasitics (EST-0104, first attempt of run n4).
set_propagated_clock [all_clocks]
set_false_path -to [get_clocks out_clk]
estimate_parasitics -global_routing
hte_grt_report "before the second round"
repair_design_helper
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
hte_scan_hold_repair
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
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -ratio_margin 30
check_placement -verbose

check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
hte_grt_report "at the end of the stage"

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
# for the guide session, macro_guides.tcl
write_def $::env(RESULTS_DIR)/5_1_grt.def
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
