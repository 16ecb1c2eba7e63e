read_db $::env(UTILIZATION_ODB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
puts [format "core_area_um2 %.3f" [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]]

# areas by master class; spacers (fill and decap) and pad ring cells are not logic
set classes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  dict incr counts [$master getType]
  if {[dict exists $classes [$master getType]]} {
    dict set classes [$master getType] [expr {[dict get $classes [$master getType]] + $area}]
  } else {
    dict set classes [$master getType] $area
  }
}
dict for {type area} $classes {
  puts [format "class %s %d %.3f" $type [dict get $counts $type] $area]
}
puts "end"
