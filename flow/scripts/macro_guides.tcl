# Guide session: global routing of the global route stage's final netlist and placement with the
# SRAMs' abstracts from guide_lefs.py, which leave out the Metal4 band that FastRoute reads as a
# wall across the turned macros (see guide_lefs.py). Run with 'make run RUN_SCRIPT=...' after
# global_route_stage.tcl; writes route_macro.guide, which load_guides.tcl puts into 5_1_grt.odb.
# No overflow is allowed here: without -allow_congestion global_route stops on any.
set guide_lefs $::env(OBJECTS_DIR)/guide_lef
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
set replaced 0
foreach lef $::env(ADDITIONAL_LEFS) {
  set copy $guide_lefs/[file tail $lef]
  if {[file exists $copy]} {
    read_lef $copy
    incr replaced
  } else {
    read_lef $lef
  }
}
if {$replaced != 3} {
  utl::error FLW 950 "macro_guides: $replaced of 3 SRAM abstracts found in $guide_lefs"
}
read_def $::env(RESULTS_DIR)/5_1_grt.def

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_macro_guides.rpt \
  -congestion_iterations 50 -verbose
write_guides $::env(RESULTS_DIR)/route_macro.guide
