# The scan port buffers are the stitch script's anchors and the test mode buffers the
# constraints' anchors, so buffer removal must leave them.
set anchors [get_cells -hierarchical -filter "ref_name == sg13g2_buf_1" {*u_scan_* *u_test_mode.u_cell *u_extest.u_cell}]
if {[llength $anchors] != 11} {
  utl::error FLW 830 "expected 11 anchor buffers, found [llength $anchors]"
}
set_dont_touch $anchors

# The kept clock buffer that roots smp_clk's east branch must survive buffer removal too.
set roots [get_cells -hierarchical -filter "ref_name == sg13g2_buf_1" {*u_egress_clock_root.u_cell}]
if {[llength $roots] != 1} {
  utl::error FLW 831 "expected 1 clock root buffer, found [llength $roots]"
}
set_dont_touch $roots
