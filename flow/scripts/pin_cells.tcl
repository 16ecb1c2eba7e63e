# The cells that serve one SRAM's pins alone go beside those pins before global placement,
# held FIRM so that the placer builds the rest around them: the tie cells of tied inputs, the
# registers that drive its inputs and the registers that capture its outputs. Left to the
# placer in run m3, 700 of the 918 tie cells stood 200 to 700 um from their pins and the
# read-data capture registers of the inner sample SRAMs sat east of the band, so about 1,200
# nets crossed the macros on Metal5 and global routing overflowed there.
# global_place_post.tcl releases them with the port cells.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# ORFS sources hooks inside a procedure, so what the procedures share is global
set ::pin_core [$block getCoreArea]
set ::pin_site_w [expr {round(0.48 * $dbu)}]
set ::pin_row_h [expr {round(3.78 * $dbu)}]
set row_h $::pin_row_h
# clear of the macro halo that rows.tcl cuts from the rows
set pin_gap [expr {round(21.0 * $dbu)}]
# at most this far from the macro edge
set pin_depth [expr {round(36.0 * $dbu)}]

proc pin_cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    return ""
  }
  set name [$master getName]
  if {[string match sg13g2_tie* $name]} {
    return tie
  }
  if {[$master isSequential]} {
    return register
  }
  return ""
}

# std cells on a net other than the given macro, and whether the net leaves the macro
proc pin_net_cells {net macro} {
  set cells {}
  set other_macro 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst == $macro} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      set other_macro 1
      continue
    }
    lappend cells [list $inst $iterm]
  }
  if {[llength [$net getBTerms]] > 0} {
    set other_macro 1
  }
  return [list $cells $other_macro]
}

# occupancy per row, as a list of site intervals
array unset ::pin_rows
proc pin_slot_free {row x0 x1} {
  global pin_rows
  if {![info exists pin_rows($row)]} {
    return 1
  }
  foreach span $pin_rows($row) {
    lassign $span a b
    if {$x0 < $b && $x1 > $a} {
      return 0
    }
  }
  return 1
}

proc pin_row_orient {y} {
  foreach r [[ord::get_db_block] getRows] {
    set box [$r getBBox]
    if {[$box yMin] == $y} {
      return [$r getOrient]
    }
  }
  return ""
}

# Place inst as near (x, y) as free sites allow, stepping away from the macro along dx, dy.
proc pin_place {inst x y dx dy limit} {
  global pin_rows
  set core $::pin_core
  set site_w $::pin_site_w
  set row_h $::pin_row_h
  set w [[$inst getMaster] getWidth]
  set x0 [$core xMin]
  set y0 [$core yMin]
  for {set step 0} {$step < 40} {incr step} {
    set cx [expr {$x + $dx * $step * $w}]
    set cy [expr {$y + $dy * $step * $row_h}]
    foreach shift {0 1 -1 2 -2} {
      set px [expr {$x0 + (($cx - $x0) / $site_w) * $site_w}]
      set row [expr {($cy - $y0) / $row_h + ($dx != 0 ? $shift : 0)}]
      if {$dy != 0} {
        set px [expr {$px + $shift * $w}]
      }
      set py [expr {$y0 + $row * $row_h}]
      set orient [pin_row_orient $py]
      if {$orient eq "" || $px < $x0 || $px + $w > [$core xMax]} {
        continue
      }
      if {abs($px - $x) + abs($py - $y) > $limit} {
        continue
      }
      if {[pin_slot_free $row $px [expr {$px + $w}]]} {
        lappend pin_rows($row) [list $px [expr {$px + $w}]]
        $inst setOrient $orient
        $inst setLocation $px $py
        $inst setPlacementStatus FIRM
        return 1
      }
    }
  }
  return 0
}

set placed [dict create tie 0 register 0]
set missed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    lassign [pin_net_cells $net $macro] cells other_macro
    # one serving cell on a net that stays at this macro
    if {$other_macro || [llength $cells] != 1} {
      continue
    }
    lassign [lindex $cells 0] inst cell_iterm
    set kind [pin_cell_kind $inst]
    if {$kind eq ""} {
      continue
    }
    # a register's other side must not tie it to logic elsewhere on this pin's net
    if {$kind eq "register" && [$iterm isOutputSignal] && [[$cell_iterm getMTerm] getName] ne "D"} {
      continue
    }
    # a net on several pins of the macro (a BIST register's bus bit) takes their middle
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      if {[$other getInst] == $macro} {
        lassign [$other getAvgXY] ok x y
        if {$ok} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set px [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set py [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    # outward from the nearest macro edge
    set d_west [expr {$px - [$box xMin]}]
    set d_east [expr {[$box xMax] - $px}]
    set d_south [expr {$py - [$box yMin]}]
    set d_north [expr {[$box yMax] - $py}]
    set nearest [lindex [lsort -real [list $d_west $d_east $d_south $d_north]] 0]
    set w [[$inst getMaster] getWidth]
    if {$nearest == $d_east} {
      set ok [pin_place $inst [expr {[$box xMax] + $pin_gap}] $py 1 0 [expr {$pin_depth + $row_h}]]
    } elseif {$nearest == $d_west} {
      set ok [pin_place $inst [expr {[$box xMin] - $pin_gap - $w}] $py -1 0 [expr {$pin_depth + $row_h}]]
    } elseif {$nearest == $d_north} {
      set ok [pin_place $inst [expr {$px - $w / 2}] [expr {[$box yMax] + $pin_gap}] 0 1 [expr {$pin_depth + 6 * $w}]]
    } else {
      set ok [pin_place $inst [expr {$px - $w / 2}] [expr {[$box yMin] - $pin_gap - $row_h}] 0 -1 [expr {$pin_depth + 6 * $w}]]
    }
    if {$ok} {
      dict incr placed $kind
    } else {
      incr missed
    }
  }
}
utl::info FLW 850 "held beside SRAM pins: [dict get $placed tie] tie cells, [dict get $placed register] registers; $missed found no free site"
