set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# One um over the 60 um port strip, so that snapping to the site grid never eats into it.
set strip 61.0
set halo 20.0
set mouth 40.0
set site_width 0.48
set row_height 3.78

# macros by role
set roles [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  if {[regexp {u_sbuf\W.*g_sram\W+(\d)\W} $name -> index]} {
    set role sample_[expr {$index >> 1}]_[expr {$index & 1 ? "odd" : "even"}]
  } elseif {[regexp {g_magsgn\W+(\d)\W} $name -> index]} {
    set role magsgn_$index
  } elseif {[regexp {g_melvlc\W+(\d)\W} $name -> index]} {
    set role melvlc_$index
  } elseif {[regexp {u_lane\W+(\d)\W} $name -> index] && [string match *_2P_* $master_name]} {
    set role row_store_$index
  } else {
    utl::error FLW 810 "macro $name ($master_name) has no place in the floorplan"
  }
  if {[dict exists $roles $role]} {
    utl::error FLW 811 "macros [[dict get $roles $role] getName] and $name both match $role"
  }
  dict set roles $role $inst
}
# one row store per lane; the floorplan has room for two
set expected {
  sample_0_even sample_0_odd sample_1_even sample_1_odd magsgn_0 magsgn_1
  melvlc_0 melvlc_1 row_store_0
}
if {[dict exists $roles row_store_2]} {
  utl::error FLW 815 "the floorplan holds the row stores of two lanes"
}
foreach role $expected {
  if {![dict exists $roles $role]} {
    utl::error FLW 812 "no macro found for $role"
  }
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Places a macro with its lower-left corner at core-relative x, y (um), snapped west and north
# to the site grid so that the rows cut around it stay whole.
proc place_at {inst x y orientation} {
  global core_x core_y site_width row_height dbu
  set x [expr {$core_x + floor($x / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_y + ceil($y / $row_height - 1e-6) * $row_height}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# rotated macros: width and height after a quarter turn
lassign [master_size [dict get $roles sample_0_even]] wide_length wide_depth
lassign [master_size [dict get $roles melvlc_0]] small_length small_depth
lassign [master_size [dict get $roles row_store_0]] row_store_width row_store_height

# The south row is the tightest: strip, sample pair, row store of lane 0 and MagSgn pair,
# each with its halos. The pair channels take what is left, up to 100 um.
set channel [expr {($core_width - 2 * ($strip + $halo) - 4 * $wide_depth - 4 * $halo \
  - $row_store_width) / 2.0}]
set channel [expr {min(100.0, floor($channel / $site_width) * $site_width)}]
if {$channel < 60.0} {
  utl::error FLW 813 "core side $core_width um leaves a channel of $channel um; turn the row stores"
}
set edge [expr {$strip + $halo}]
utl::info FLW 814 "macro channels $channel um"

# west band: two face-to-face sample pairs, even SRAM west, odd SRAM east
# R90 turns the pin edge east and R270 turns it west.
set top_pair_y [expr {$core_height - $edge - $wide_length}]
set odd_x [expr {$edge + $wide_depth + $channel}]
place_at [dict get $roles sample_1_even] $edge $edge R90
place_at [dict get $roles sample_1_odd] $odd_x $edge R270
place_at [dict get $roles sample_0_even] $edge $top_pair_y R90
place_at [dict get $roles sample_0_odd] $odd_x $top_pair_y R270

# east band: MagSgn pair in the south-east, MEL/VLC pair above it across the same gap
set band_gap [expr {$top_pair_y - $edge - $wide_length}]
set magsgn_x [expr {$core_width - $edge - 2 * $wide_depth - $channel}]
place_at [dict get $roles magsgn_0] $magsgn_x $edge R90
place_at [dict get $roles magsgn_1] [expr {$magsgn_x + $wide_depth + $channel}] $edge R270
set melvlc_x [expr {$core_width - $edge - 2 * $small_depth - $channel}]
set melvlc_y [expr {$edge + $wide_length + $band_gap}]
place_at [dict get $roles melvlc_0] $melvlc_x $melvlc_y R90
place_at [dict get $roles melvlc_1] [expr {$melvlc_x + $small_depth + $channel}] $melvlc_y R270

# row stores across the centre, pins toward the lanes: lane 0 on the south edge, lane 1 on
# the north edge
set row_store_x [expr {($core_width - $row_store_width) / 2.0}]
place_at [dict get $roles row_store_0] $row_store_x $edge MX
if {[dict exists $roles row_store_1]} {
  place_at [dict get $roles row_store_1] $row_store_x [expr {$core_height - $edge - $row_store_height}] R0
}

# Soft blockages keep the placer's logic out of each pair's channel mouths, where the
# channel's wiring leaves; buffers may still go there.
set pairs [list \
  [list sample_1_even sample_1_odd] [list sample_0_even sample_0_odd] \
  [list magsgn_0 magsgn_1] [list melvlc_0 melvlc_1]]
foreach pair $pairs {
  set west_box [[dict get $roles [lindex $pair 0]] getBBox]
  set east_box [[dict get $roles [lindex $pair 1]] getBBox]
  set x0 [$west_box xMax]
  set x1 [$east_box xMin]
  set mouth_dbu [expr {int($mouth * $dbu)}]
  set floor_y [expr {[$core yMin] + int($strip * $dbu)}]
  set ceiling_y [expr {[$core yMax] - int($strip * $dbu)}]
  foreach end [list [$west_box yMin] [$west_box yMax]] {
    set y0 [expr {max($floor_y, $end - $mouth_dbu)}]
    set y1 [expr {min($ceiling_y, $end + $mouth_dbu)}]
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
  }
}

# The west, south and east port strips hold the port registers, which port_registers.tcl
# places beside their pads. Soft blockages keep the placer's other logic out: in run n it
# filled these strips with SRAM drivers, capture registers and tie cells, whose nets then
# crossed the macros and the row store, where only Metal5 runs and global routing overflowed.
# The north strip stays open for the TAP, SPI and MBIST logic.
set strip_dbu [expr {int($strip * $dbu)}]
set north_y [expr {[$core yMax] - $strip_dbu}]
foreach box [list \
  [list [$core xMin] [$core yMin] [expr {[$core xMin] + $strip_dbu}] $north_y] \
  [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $strip_dbu}]] \
  [list [expr {[$core xMax] - $strip_dbu}] [$core yMin] [$core xMax] $north_y]] {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}
