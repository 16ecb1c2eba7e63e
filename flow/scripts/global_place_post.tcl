# kept for reruns of the hooks below without another global placement
write_db $::env(RESULTS_DIR)/3_3_place_gp_unstitched.odb

# The placer's repair buffers join the grid here. The scan port buffers have served as the
# stitch script's anchors, and repair may buffer the chain ends behind them from now on.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect
source $::env(HTE_FLOW)/scripts/scan_stitch.tcl

source $::env(HTE_FLOW)/scripts/check_setup.tcl
