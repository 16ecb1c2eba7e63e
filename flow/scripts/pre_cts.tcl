# The clock root buffers are kept through placement and released here, because the tree
# builder rewires their inputs.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_clock_root.* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# The two kept buffers that root smp_clk are sized for their trunks: as the single-drive
# buffers of the RTL, they gave 0.9 to 1.35 ns slews at the slow corner in run m3.
foreach name {u_core.u_clkrst.u_smp_clock_root.u_cell u_core.u_clkrst.u_egress_clock_root.u_cell} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 939 "clock root $name not found"
  }
  $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
}

source $::env(HTE_FLOW)/scripts/sram_clocks.tcl
hte_detach_sram_clocks

# The port cells stay where port_registers.tcl put them. In run m3 the tree stage's
# legalization took the ingest's port clock mux from beside the smp_clk pad to the middle of
# the core (900 um), which put a long clock wire ahead of the west port registers. They are
# held FIRM through the stage and released at the end of post_cts.tcl.
set ::hte_held_port_cells {}
set core [[ord::get_db_block] getCoreArea]
set reach [expr {round(16.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  set at_edge [expr {[$box xMin] - [$core xMin] < $reach || [$core xMax] - [$box xMax] < $reach \
    || [$box yMin] - [$core yMin] < $reach || [$core yMax] - [$box yMax] < $reach}]
  if {[string match *_clock_mux*.u_cell $name] || [string match *_clock_root.u_cell $name] \
    || [string match *u_out_clock_mux.u_cell $name] || ($at_edge && [$master isSequential])} {
    $inst setPlacementStatus FIRM
    lappend ::hte_held_port_cells $inst
  }
}
utl::info FLW 936 "[llength $::hte_held_port_cells] port cells held through the tree stage"
