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
# TopMetal2, so the ring reaches them and no signal pad.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 2.0 \
  -core_offsets 4.0 -connect_to_pads -connect_to_pad_layers TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM supply pins are Metal4 stripes across the macro, upright in R0.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $masters} {
    lappend masters $master
  }
}

# Turned macros have their stripes east-west, so upright TopMetal1 straps cross them with
# stacked vias from Metal4. Each stack puts a Metal5 pad on every stripe it meets, and a
# horizontal Metal5 track that meets one pad is lost over the whole macro: with straps every
# 24 um, global routing saw no Metal5 capacity over these macros (run f). One strap of each
# net near each long edge serves, since the full stripes run the macro's width in Metal4 and
# the short VDD! stripes lie within 38.8 um of the pin edge, which the near pair crosses.
set wide_masters [lsearch -all -inline $masters *_512x64_*]
set narrow_masters [lsearch -all -inline $masters *_256x32_*]
foreach {name cells pitch} [list sram_turned_wide $wide_masters 160.0 \
  sram_turned_narrow $narrow_masters 90.0] {
  define_pdn_grid -name $name -macro -cells $cells -orient {R90 R270 MXR90 MYR90} \
    -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid $name -layer TopMetal1 -width 3.0 -spacing 10.0 -pitch $pitch \
    -offset 10.0
  add_pdn_connect -grid $name -layers {Metal4 TopMetal1}
  add_pdn_connect -grid $name -layers {TopMetal1 TopMetal2}
}

# Upright macros keep north-south stripes, crossed by horizontal Metal5 straps that the
# core's TopMetal1 straps pick up.
define_pdn_grid -name sram_upright -macro -cells $masters -orient {R0 R180 MX MY} \
  -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}
