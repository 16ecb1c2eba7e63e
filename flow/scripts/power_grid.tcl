# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# global_connect skips dont_touch cells, so the scan port buffers are released for it
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The ring is fed only at the supply pads. Those are the only pads with the core supply on
# TopMetal2, so the ring reaches them and no signal pad. Its TopMetal2 bars are 10 um wide and
# run the length of the core side by side, so they stand 5.0 um apart (kit rule TM2.bR: 5.0 um
# beside a line wider than 5.0 um over a run of more than 50 um). The ring's outer edge is
# then 29 um from the core, inside the 30 um that core_geometry.py leaves for it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 4.0 -connect_to_pads -connect_to_pad_layers TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps join the TopMetal1 straps between the TopMetal2 straps. Metal5 runs
# parallel to the Metal1 rails, so they form a grid of their own: in the core grid the
# channel repair looks for Metal5 above every rail and fails (PDN-0179).
# Each rail under a TopMetal1 strap of its net carries a via stack up to TopMetal1, whose
# Metal5 landing is 0.62 um tall on the rail's centre line. A strap is wider than 0.39 um, so
# it needs 0.24 um to such a landing (kit rule M5.e). Centred midway between two rails, at a
# row and a half from a row edge, it has 0.58 um on each side. The pitch of 20 rows and the
# second net's strap 10 rows on keep every strap there.
define_pdn_grid -name core_metal5 -voltage_domains CORE
set row_height 3.78
add_pdn_stripe -grid core_metal5 -layer Metal5 -width 2.0 -pitch [expr {20 * $row_height}] \
  -offset [expr {13.5 * $row_height}] -extend_to_core_ring
add_pdn_connect -grid core_metal5 -layers {Metal5 TopMetal1}

# SRAM supply pins are Metal4 stripes across the macro, upright in R0.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $masters} {
    lappend masters $master
  }
}

# Turned macros have their Metal4 stripes east-west, parallel to Metal5, so Metal5 straps lie
# on top of them and take vias along their length. TopMetal1 straps across the stripes, as in
# run m3, put a Metal5 landing on every stripe under the strap: with two columns of them near
# each long edge, no horizontal Metal5 track crossed the macro, and global routing kept 1,030
# overflows there (runs/r09). Laid on the stripes, the straps take about 14% of the Metal5
# tracks over the macro and leave the rest free end to end. The stripes stand 11.24 um apart
# in each half of the macro, and the two halves are offset from each other, so each half
# gets its own four pairs, 44.96 um apart (offsets are to the strap centres).
foreach {name cells upper} [list sram_turned_wide [lsearch -all -inline $masters *_512x64_*] 430.375 \
  sram_turned_narrow [lsearch -all -inline $masters *_256x32_*] 242.375] {
  define_pdn_grid -name $name -macro -cells $cells -orient {R90 R270 MXR90 MYR90} \
    -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
  foreach offset [list 5.665 $upper] {
    add_pdn_stripe -grid $name -layer Metal5 -width 2.81 -spacing 2.81 -pitch 44.96 \
      -offset $offset -number_of_straps 4 -starts_with POWER
  }
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

# Upright macros keep north-south stripes, crossed by horizontal Metal5 straps that the
# core's TopMetal1 straps pick up.
define_pdn_grid -name sram_upright -macro -cells $masters -orient {R0 R180 MX MY} \
  -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}
