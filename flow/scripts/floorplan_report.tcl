# HTE_ODB and HTE_FLOORPLAN_REPORT override the database and the report path.

set odb_path build/orfs/results/ihp-sg13g2/hte_chip/base/3_3_place_gp.odb
if {[info exists ::env(HTE_ODB)]} {
  set odb_path $::env(HTE_ODB)
}
set report_path build/floorplan/report.json
if {[info exists ::env(HTE_FLOORPLAN_REPORT)]} {
  set report_path $::env(HTE_FLOORPLAN_REPORT)
}
if {![file exists $odb_path]} {
  puts stderr "floorplan_report: no database at $odb_path"
  exit 1
}
read_db $odb_path
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

proc box_json {box} {
  return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# scan group of a flop: the group clock gate or port clock mux behind its clock pin
proc scan_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return -1
    }
    set name [$driver getName]
    if {[regexp {u_clkrst\W+u_gate_(\d)\W} $name -> group]} {
      return $group
    }
    if {[string match *u_ingest_clock_mux* $name]} {
      return 2
    }
    if {[string match *u_egress_clock_mux* $name]} {
      return 3
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return -1
}

set out [list]
lappend out "  \"design\": [quoted [$block getName]]"
lappend out "  \"odb\": [quoted $odb_path]"
lappend out "  \"die\": [box_json [$block getDieArea]]"
lappend out "  \"core\": [box_json [$block getCoreArea]]"

# cells by kind
set cell_count 0
set cell_area 0.0
set macros {}
set pads {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set pin_box ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set box [$iterm getBBox]
      if {$pin_box eq ""} {
        set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $pin_box x0 y0 x1 y1
        set pin_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
    lassign $pin_box x0 y0 x1 y1
    lappend macros "    {\"name\": [quoted [$inst getName]], \"master\": [quoted [$master getName]],\
\"orient\": [quoted [$inst getOrient]], \"status\": [quoted [$inst getPlacementStatus]],\
\"box\": [box_json [$inst getBBox]], \"pins\": \[[um $x0], [um $y0], [um $x1], [um $y1]\]}"
  } elseif {[string match PAD* $type]} {
    if {$type ne "PAD_SPACER"} {
      lappend pads "    {\"name\": [quoted [$inst getName]], \"master\": [quoted [$master getName]],\
\"box\": [box_json [$inst getBBox]]}"
    }
  } elseif {$type eq "CORE" || [string match CORE_* $type] && $type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    # cells that timing repair and the clock tree add are left out of the synthesized area
    if {[regexp {^(place|fanout|rebuffer|split|wire|hold|max_cap|max_length|load_slew|clkbuf|clkload|delay)\d+$} [$inst getName]]} {
      continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master findMTerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
}
lappend out "  \"cells\": {\"count\": $cell_count, \"area_um2\": [format %.1f $cell_area], \"scan_flops\": $scan_flops}"
lappend out "  \"macros\": \[\n[join $macros ",\n"]\n  \]"
lappend out "  \"pads\": \[\n[join $pads ",\n"]\n  \]"

# top ports and the pad each one reaches
set ports {}
foreach bterm [$block getBTerms] {
  set pad ""
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
        set pad [[$iterm getInst] getName]
      }
    }
  }
  set box [$bterm getBBox]
  set supply [expr {[$bterm getSigType] in {POWER GROUND} ? "true" : "false"}]
  lappend ports "    {\"name\": [quoted [$bterm getName]], \"pad\": [quoted $pad], \"supply\": $supply,\
\"placed\": [expr {[$bterm getFirstPinPlacementStatus] ne "NONE" ? "true" : "false"}], \"box\": [box_json $box]}"
}
lappend out "  \"ports\": \[\n[join $ports ",\n"]\n  \]"

set rows {}
foreach row [$block getRows] {
  lappend rows "    [box_json [$row getBBox]]"
}
lappend out "  \"rows\": \[\n[join $rows ",\n"]\n  \]"

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages "    {\"soft\": [expr {[$blockage isSoft] ? "true" : "false"}], \"box\": [box_json [$blockage getBBox]]}"
}
lappend out "  \"blockages\": \[\n[join $blockages ",\n"]\n  \]"

# scan chains from each scan input pad to its scan output cell
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set start ""
  set end ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "u_pad_smp_data_${chain}\\W+u_cell\$" $name] && [[$inst getMaster] getName] eq "sg13g2_IOPadIn"} {
      set start [[$inst findITerm p2c] getNet]
    }
    if {[regexp "u_scan_out_${chain}\\W+u_cell\$" $name]} {
      set end $inst
    }
  }
  if {$start eq "" || $end eq ""} {
    lappend chains "    {\"index\": $chain, \"stitched\": false, \"length\": 0, \"groups\": \[\], \"last\": \"\", \"ends_at_output\": false}"
    continue
  }
  set net $start
  set length 0
  set groups {}
  set last ""
  set visited [dict create]
  while {$net ne "NULL"} {
    # repair may have buffered a hop
    set next ""
    for {set hop 0} {$hop < 8 && $next eq ""} {incr hop} {
      set buffer ""
      foreach iterm [$net getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name eq "SCD"} {
          set next [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [$iterm getInst] ne $end &&
                  [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
          set buffer [$iterm getInst]
        }
      }
      if {$next eq "" && $buffer ne ""} {
        set net [[$buffer findITerm X] getNet]
      } else {
        break
      }
    }
    if {$next eq "" || [dict exists $visited [$next getName]]} {
      break
    }
    dict set visited [$next getName] 1
    incr length
    dict set groups [scan_group $next] 1
    set last [$next getName]
    set net [[$next findITerm Q] getNet]
    set last_q $net
  }

  # the last flop reaches its scan output cell, through repair buffers at most
  set ends 0
  set probe [expr {$length > 0 ? $last_q : "NULL"}]
  for {set hop 0} {$hop < 8 && $probe ne "NULL" && !$ends} {incr hop} {
    set buffer ""
    foreach iterm [$probe getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] eq $end} {
        set ends 1
      } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    set probe [expr {$buffer ne "" ? [[$buffer findITerm X] getNet] : "NULL"}]
  }
  lappend chains "    {\"index\": $chain, \"stitched\": [expr {$length > 0 ? "true" : "false"}],\
\"length\": $length, \"groups\": \[[join [dict keys $groups] ", "]\], \"last\": [quoted $last],\
\"ends_at_output\": [expr {$ends ? "true" : "false"}]}"
}
lappend out "  \"chains\": \[\n[join $chains ",\n"]\n  \]"

file mkdir [file dirname $report_path]
set stream [open $report_path w]
puts $stream "\{\n[join $out ",\n"]\n\}"
close $stream
puts "floorplan_report: wrote $report_path"
