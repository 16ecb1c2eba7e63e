# scan chains by placement, after global placement and ahead of repair
# Each scan group is the set of flops behind one group clock gate (the port-side flops reach
# the same gate through their test clock mux). A group is cut into two chains of equal length
# along its longer side, and each chain runs in strips across the group so that hops stay short.

set stitch_block [ord::get_db_block]
set strip_um 40.0
set dbu [$stitch_block getDefUnits]

proc stitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# group of a flop, found by walking its clock net back to a group gate
proc stitch_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      return -1
    }
    set driver [stitch_driver $net]
    if {$driver eq ""} {
      return -1
    }
    set driver_name [$driver getName]
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      if {[regexp {u_gate_(\d)} $driver_name -> group]} {
        return $group
      }
      return -1
    }
    if {$master eq "sg13g2_mux2_1"} {
      if {[string match "*u_ingest_clock_mux*" $driver_name]} {
        return 2
      }
      if {[string match "*u_egress_clock_mux*" $driver_name]} {
        return 3
      }
      return -1
    }

    # buffers and inverters on the way
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  return -1
}

proc stitch_q_net {inst} {
  set block [ord::get_db_block]
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc stitch_pad_net {index} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match "*u_pad_smp_data_${index}.u_cell" [$inst getName]] &&
        [[$inst getMaster] getName] eq "sg13g2_IOPadIn"} {
      return [[$inst findITerm p2c] getNet]
    }
  }
  utl::error FLW 911 "scan_stitch: no pad for smp_data\[$index\]"
}

proc stitch_out_iterm {index} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match "*u_scan_out_${index}.u_cell" [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          return $iterm
        }
      }
    }
  }
  utl::error FLW 912 "scan_stitch: no scan output cell u_scan_out_$index"
}

# collect scan flops by group
set groups [dict create 0 {} 1 {} 2 {} 3 {}]
set orphans {}
foreach inst [$stitch_block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set group [stitch_group $inst]
  if {$group < 0} {
    lappend orphans [$inst getName]
    continue
  }
  set location [$inst getLocation]
  dict lappend groups $group [list [lindex $location 0] [lindex $location 1] $inst]
}
if {[llength $orphans] > 0} {
  utl::error FLW 913 "scan_stitch: [llength $orphans] scan flops on no group clock, first [lindex $orphans 0]"
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set strip [expr {int($strip_um * $dbu)}]
for {set group 0} {$group < 4} {incr group} {
  set flops [dict get $groups $group]
  set count [llength $flops]
  if {$count < 2} {
    utl::error FLW 914 "scan_stitch: group $group has $count scan flops"
  }

  # halves along the longer side
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width >= $height} {
    set by_side [lsort -integer -index 0 $flops]
  } else {
    set by_side [lsort -integer -index 1 $flops]
  }
  set first_count [expr {($count + 1) / 2}]
  set halves [list [lrange $by_side 0 [expr {$first_count - 1}]] [lrange $by_side $first_count end]]

  for {set half 0} {$half < 2} {incr half} {
    set chain [expr {2 * $group + $half}]

    # strips across the half, alternating direction
    set keyed {}
    foreach flop [lindex $halves $half] {
      lassign $flop x y inst
      if {$width >= $height} {
        set band [expr {$y / $strip}]
        set along [expr {($band % 2) ? -$x : $x}]
      } else {
        set band [expr {$x / $strip}]
        set along [expr {($band % 2) ? -$y : $y}]
      }
      lappend keyed [list $band $along $inst]
    }
    set ordered [lsort -integer -index 1 $keyed]
    set ordered [lsort -integer -index 0 $ordered]
    set insts [lmap item $ordered {lindex $item 2}]

    # a chain never ends on a synchronizer's first stage
    set last [lindex $insts end]
    if {[string match "*u_sync*stage_1*" [$last getName]] || [string match "*u_sync*first*" [$last getName]]} {
      set insts [linsert [lrange $insts 0 end-1] end-1 $last]
    }

    set previous [stitch_pad_net $chain]
    foreach inst $insts {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set previous [stitch_q_net $inst]
    }
    set out [stitch_out_iterm $chain]
    $out disconnect
    $out connect $previous
    puts $report "chain $chain group $group length [llength $insts] first [[lindex $insts 0] getName] last [[lindex $insts end] getName]"
  }
}
close $report
utl::info FLW 915 "scan_stitch: eight chains written to scan_chains.rpt"
