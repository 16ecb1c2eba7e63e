# Global routing in place of the flow's own stage, run with 'make run RUN_SCRIPT=...'.
# The flow's stage ends with an incremental route that stops on any overflow. FastRoute sees no
# Metal5 capacity in the global cells that hold a turned SRAM's stacked supply vias, although
# the tracks between the vias are free, so the route keeps that overflow
# (runs/r04_port_branches_and_strips.rst) and the detailed router, which sees the real tracks,
# is the judge. Timing repair at this stage is left out; the routed database is repaired by ECO.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 10 -allow_congestion -verbose

# Antennas are checked and repaired after the detailed route. On this overflowing global
# route, repair had not finished one iteration after 20 minutes, nor the check after 5 (run p).

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
