# The port cells held FIRM by port_registers.tcl are released, so that detailed placement
# legalizes them where they stand.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] == "FIRM" && [[$inst getMaster] getType] == "CORE"} {
    $inst setPlacementStatus PLACED
  }
}

# kept for reruns of the hooks below without another global placement
write_db $::env(RESULTS_DIR)/3_3_place_gp_unstitched.odb

# The placer's repair buffers join the grid here. The scan port buffers have served as the
# stitch script's anchors, and repair may buffer the chain ends behind them from now on.
# The clock root buffers stay kept.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && ![string match *_clock_root.* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
global_connect
source $::env(HTE_FLOW)/scripts/scan_stitch.tcl

source $::env(HTE_FLOW)/scripts/check_setup.tcl
