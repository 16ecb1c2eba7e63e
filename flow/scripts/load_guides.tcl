# Puts the guide session's route (macro_guides.tcl) into the global route stage's database in
# place of its own guides, so that the detailed router follows routes that cross the turned
# SRAMs on Metal5 instead of detouring round them. The database keeps the kit's abstracts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set guided {}
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    lappend guided $net
    $net clearGuides
  }
}
read_guides $::env(RESULTS_DIR)/route_macro.guide
set missing {}
foreach net $guided {
  if {[llength [$net getGuides]] == 0} {
    lappend missing [$net getName]
  }
}
utl::info FLW 951 "load_guides: guides of [llength $guided] nets replaced, [llength $missing] without a new guide"
if {[llength $missing] > 0} {
  utl::error FLW 952 "load_guides: no new guide for [lrange $missing 0 9]"
}
write_db $::env(RESULTS_DIR)/5_1_grt.odb
