# Database side of scripts/pad_map.py: the die, every pad cell and its bond pad.
read_db $::env(PAD_MAP_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDefUnits]
puts "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"

foreach bterm [$block getBTerms] {
  puts "port [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master] && ![string match bondpad* $master]} {
    continue
  }
  set box [$inst getBBox]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  puts "cell [$inst getName] $master [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}] [join $nets]"
}
puts "end"
