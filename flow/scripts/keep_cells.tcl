# The scan port buffers are the stitch script's anchors, so buffer removal must leave them.
set anchors [get_cells -hierarchical -filter "ref_name == sg13g2_buf_1" *u_scan_*]
if {[llength $anchors] != 9} {
  utl::error FLW 830 "expected 9 scan port buffers, found [llength $anchors]"
}
set_dont_touch $anchors
