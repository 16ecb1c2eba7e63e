# The scan port buffers are the stitch script's anchors and the test mode buffers the
# constraints' anchors, so buffer removal must leave them.
set anchors [get_cells -hierarchical -filter "ref_name == sg13g2_buf_1" {*u_scan_* *u_test_mode.u_cell *u_extest.u_cell}]
if {[llength $anchors] != 11} {
  utl::error FLW 830 "expected 11 anchor buffers, found [llength $anchors]"
}
set_dont_touch $anchors

# The kept buffers that root smp_clk's branches must survive buffer removal too.
set roots [get_cells -hierarchical -filter "ref_name == sg13g2_buf_1" {*u_*_clock_root.u_cell}]
if {[llength $roots] != 2} {
  utl::error FLW 831 "expected 2 clock root buffers, found [llength $roots]"
}
set_dont_touch $roots
