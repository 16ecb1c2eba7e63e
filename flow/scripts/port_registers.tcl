# Port registers and port clock muxes go into the port strips beside their pads before global
# placement, held FIRM so that the placer builds the rest of each port's logic around them.
# global_place_post.tcl releases them to PLACED, and detailed placement legalizes them.
#
# Each input pad's first register, each output pad's last register and the clock muxes that
# feed them sit within a few microns of the core edge next to their pad, so the smp_clk
# branches that reach them stay short and neither the input hold nor the output setup needs
# long delay chains (run d, runs/r03_port_timing_and_route.rst).

# ORFS sources hooks inside a procedure, so the shared settings live in the global namespace.
set ::hte_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::hte_core [[ord::get_db_block] getCoreArea]
set ::hte_site_w [expr {round(0.48 * $::hte_dbu)}]
set ::hte_row_h [expr {round(3.78 * $::hte_dbu)}]
# distance from the core edge to the register's near side
set ::hte_inset [expr {round(6.0 * $::hte_dbu)}]

proc ::hte_port_pad {name} {
  set inst [[ord::get_db_block] findInst "u_pads.u_pad_${name}.u_cell"]
  if {$inst == "NULL"} {
    utl::error FLW 840 "no pad cell for $name"
  }
  return $inst
}

proc ::hte_port_cells {pattern expected} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    # the database keeps the netlist's escapes before brackets
    # and a reset-less flop's tie cell carries its name with a suffix
    if {[string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $expected} {
    utl::error FLW 841 "expected $expected cells for $pattern, found [llength $found]"
  }
  return $found
}

# Snap a lower-left corner to the site grid and rows, with the row's orientation.
proc ::hte_port_place {inst x y} {
  upvar #0 hte_core core hte_site_w site_w hte_row_h row_h
  set x0 [$core xMin]
  set y0 [$core yMin]
  set w [[$inst getMaster] getWidth]
  set x [expr {max($x0, min($x, [$core xMax] - $w))}]
  set y [expr {max($y0, min($y, [$core yMax] - $row_h))}]
  set x [expr {$x0 + (($x - $x0) / $site_w) * $site_w}]
  set row [expr {($y - $y0) / $row_h}]
  set y [expr {$y0 + $row * $row_h}]
  set orient [expr {$row % 2 == 0 ? "R0" : "MX"}]
  foreach r [[ord::get_db_block] getRows] {
    set box [$r getBBox]
    if {[$box yMin] == $y} {
      set orient [$r getOrient]
      break
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Put a cell beside a pad, inside the core, shifted along the edge by 'along' um.
proc ::hte_port_beside {inst padname {along 0.0} {depth 0.0}} {
  upvar #0 hte_core core hte_inset inset hte_dbu dbu
  set pad [::hte_port_pad $padname]
  set box [$pad getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2 + round($along * $dbu)}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2 + round($along * $dbu)}]
  set d [expr {$inset + round($depth * $dbu)}]
  set w [[$inst getMaster] getWidth]
  set h [[$inst getMaster] getHeight]
  if {[$box xMax] <= [$core xMin]} {
    ::hte_port_place $inst [expr {[$core xMin] + $d}] [expr {$cy - $h / 2}]
  } elseif {[$box xMin] >= [$core xMax]} {
    ::hte_port_place $inst [expr {[$core xMax] - $d - $w}] [expr {$cy - $h / 2}]
  } elseif {[$box yMax] <= [$core yMin]} {
    ::hte_port_place $inst [expr {$cx - $w / 2}] [expr {[$core yMin] + $d}]
  } elseif {[$box yMin] >= [$core yMax]} {
    ::hte_port_place $inst [expr {$cx - $w / 2}] [expr {[$core yMax] - $d - $h}]
  } else {
    utl::error FLW 842 "pad $padname is not outside the core"
  }
}

set held 0
for {set k 0} {$k < 32} {incr k} {
  ::hte_port_beside [::hte_port_cells "u_core.u_ingest.port_data\\\[$k\\\]*" 1] smp_data_$k
  incr held
}
for {set k 0} {$k < 16} {incr k} {
  ::hte_port_beside [::hte_port_cells "u_core.u_egress.out_data\\\[$k\\\]*" 1] out_data_$k
  incr held
}
foreach {pattern pad along depth} {
  u_core.u_ingest.port_valid* smp_valid 0 0
  u_core.u_ingest.smp_ready* smp_ready 0 0
  u_core.u_egress.out_valid* out_valid 0 0
  u_core.u_tap.tdo* tdo 0 0
  u_core.u_clkrst.u_smp_clock_root.u_cell smp_clk 0 0
  u_core.u_clkrst.u_ingest_clock_mux_ready.u_cell smp_clk 16 0
  u_core.u_clkrst.u_ingest_clock_mux_port.u_cell smp_clk 8 12
  u_core.u_clkrst.u_ingest_clock_mux.u_cell smp_clk -8 12
  u_core.u_clkrst.u_egress_clock_root.u_cell smp_clk 0 24
  u_core.u_out_clock_mux.u_cell out_clk 0 0
  u_core.u_clkrst.u_egress_clock_mux_port.u_cell out_clk 8 0
  u_core.u_clkrst.u_egress_clock_mux.u_cell out_clk -8 0
} {
  ::hte_port_beside [::hte_port_cells $pattern 1] $pad $along $depth
  incr held
}
utl::info FLW 843 "held $held port cells beside their pads"

source $::env(HTE_FLOW)/scripts/pin_cells.tcl
