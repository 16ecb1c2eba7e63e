# ECO timed on the routed database's extraction, in four steps, each run with
#   make run RUN_SCRIPT=.../eco_stage.tcl ECO_STEP=<step> CORNERS=<corner>
# after the detailed route (make route). The edits are timed on OpenRCX's extraction of the
# routed database with the platform's rules, scaled to each corner as the sign-off scales its own
# extraction of those rules (hte_extract below), not on placement or global-route estimates: run
# n7's global route stage met every figure below on its estimates and missed them once routed
# (runs/r14_closure_n4.rst).
#
# The edits go into the global route stage's database, and the flow's own guide session and
# detailed route stage then run again on it. The detailed router of this OpenROAD cannot read
# back its own routed database (runs/r15_eco.rst): on run n7's it stopped with DRT-1010 on 56
# nets, then read 708,576 violations into its first iteration, and a route of the whole design
# from the guides after every wire was taken off (run e1) came out without any of the router's
# minimum-area patches, 16,545 Metal2 markers at the sign-off's routing check.
#
# Step extract (CORNERS=slow): the routed database (5_4_eco_input.odb, a copy of the first
#   5_route.odb) is extracted into 5_4_eco_routed_slow.spef and 5_4_eco_routed_fast.spef, and its
#   worst paths are reported. The antenna diodes that the detailed route's repair added are listed
#   in 5_4_eco_diodes.txt, and the gate pins still over an antenna ratio in
#   5_4_eco_antenna_pins.txt.
# Step clocks (CORNERS=slow), on the global route stage's database (5_4_eco_grt.odb, a copy of
#   5_1_grt.odb), written as 5_4_eco_clocks.odb:
#   * antenna diodes: those of the list go back in at their places under names of their own
#     (eco_diode_N), so that the second route's antenna rounds start from the first route's
#     result and not from the global route's. In run g1 the second route's first round found
#     140 nets and put in 267 diodes, and its third still left net26005 over the ratio (214.65
#     against 200 at the sign-off) with no room for a diode beside the gate.
#   * core clock skew: the delay cells that the tree stage's balance put ahead of the groups'
#     clock gates and the ungated registers were sized on placement estimates; on routed
#     parasitics run n7's ungated registers came 0.35 ns after the latest group and group 3
#     0.16 ns before the next group (0.985 ns of skew against 0.6). Cells come off the latest
#     branch or go ahead of the earliest, one at a time, until the skew is under 0.45 ns.
#   * smp_clk port skew: run n7's egress registers came 0.53 ns after the mean arrival of all
#     the clock's registers (limit 0.5); the balance cell ahead of a late side's port clock mux
#     comes out (the egress's had been put there for output hold, which the hold step now
#     mends on the data paths), until each side is within 0.35 ns of that mean.
#   * clock-pin slew: a clock sink far from its leaf driver (run n7: the tdo register 1.3 mm
#     from its TCK leaf buffer, 177 ps against 150 at the typical corner) gets a buffer halfway.
#   * repair_design: slew and capacitance (run n7: 21 and 1 pins).
#   * repair_timing: setup at the slow corner with a margin (see there).
#   * antenna sizing: a cell whose input the first route left over an antenna ratio gets a
#     larger drive of the same cell, with more gate area (see there).
#   * SRAM inputs: the drivers of SRAM inputs above half the slew limit get a larger drive.
# Step hold (CORNERS=fast), written as 5_4_eco_hold.odb and .def for the guide session:
#   * hold repair at the fast corner alone, in the functional constraints, ahead of the output
#     pads, and for the scan inputs and synchronizers in test mode (scan_hold.tcl). Run n7:
#     -0.160 ns at one chain head and -0.008 ns at out_data[15]. The fast corner is loaded alone
#     because with two corners the timer mixes the forwarded out_clk's latency between them
#     (post_cts.tcl).
# Step report (CORNERS=slow): extraction of the second detailed route and its report.
# Nets that an edit makes have no parasitics until they are routed. The clock step's repair gives
# them placement estimates for a second pass (see there); the other edits count their pins' load
# alone.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_STEP)
switch $step {
  extract { set input 5_4_eco_input.odb; set sdc 5_route.sdc; set expected_corner slow }
  clocks  { set input 5_4_eco_grt.odb; set sdc 5_1_grt.sdc; set expected_corner slow }
  hold    { set input 5_4_eco_clocks.odb; set sdc 5_1_grt.sdc; set expected_corner fast }
  report  { set input 5_route.odb; set sdc 5_route.sdc; set expected_corner slow }
  default { utl::error FLW 970 "eco_stage: unknown ECO_STEP '$step'" }
}
if {$::env(CORNERS) ne $expected_corner} {
  utl::error FLW 971 "eco_stage: step $step runs with CORNERS=$expected_corner, not '$::env(CORNERS)'"
}
load_design $input $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The sign-off extracts the platform's rules once, at their nominal capacitance, and reads the
# result at the slow corner with every capacitance 1.12 times as large (maximum RC) and at the
# fast corner 0.88 times (minimum RC), by the capacitance unit in the SPEF's header (run g1's
# parasitics: *C_UNIT 1.12 PF and 0.88 PF). The flow's extraction is read the same way: in run g1
# the ECO's report read the worst core_clk setup path at +0.21 ns on the nominal extraction of
# the second route, and the sign-off read the same path at -0.045 ns, and two SRAM data pins
# inside the slew limit that the sign-off read over it.
set hte_cap_scale {slow 1.12 fast 0.88}

# A copy of a SPEF with the capacitance unit of its header scaled
proc hte_scale_spef {in out scale} {
  set fin [open $in r]
  set fout [open $out w]
  set done 0
  while {!$done && [gets $fin line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line [format "*C_UNIT %.6g %s" [expr {$value * $scale}] $unit]
      set done 1
    }
    puts $fout $line
  }
  if {!$done} {
    utl::error FLW 991 "eco_stage: no *C_UNIT line in $in"
  }
  fcopy $fin $fout
  close $fin
  close $fout
}

# extraction into BASE.spef and the corner copies BASE_slow.spef and BASE_fast.spef; the loaded
# corner's copy is read
proc hte_extract {base} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $base.spef
  dict for {corner scale} $::hte_cap_scale {
    hte_scale_spef $base.spef ${base}_$corner.spef $scale
  }
  read_spef ${base}_$::env(CORNERS).spef
}

proc hte_eco_report {label} {
  puts "eco_stage $::step: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_check_types -max_slew -max_capacitance -violators
}

# ---------------------------------------------------------------------------------------------
# edits, with the nets that they touch

set ::hte_eco_cells 0

proc hte_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a cell ahead of one input pin, placed at that pin's cell
proc hte_eco_insert {iterm master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set name "eco_clk_[incr ::hte_eco_cells]"
  set cell [odb::dbInst_create $block $master $name]
  set net [$iterm getNet]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  $iterm connect $out
  lassign [[$iterm getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# take out a one-input delay or buffer cell, its loads going to its input's net
proc hte_eco_remove {cell} {
  set in_net [[$cell findITerm A] getNet]
  set out_net [[$cell findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $cell} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $out_net
}

# ---------------------------------------------------------------------------------------------
# core clock skew

source $::env(HTE_FLOW)/scripts/clock_balance.tcl

# latest and earliest register clock pin of each branch (the four groups and the ungated
# registers), SRAMs left out as scripts/clock_report.py leaves them out of the skew
proc hte_core_branches {} {
  set stats [dict create]
  set ::hte_ungated_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set branch [hte_branch_of $iterm]
    set arrival [get_property $pin arrival_max_rise]
    if {$branch eq "ungated"} {
      lappend ::hte_ungated_pins $iterm
    }
    if {![dict exists $stats $branch]} {
      dict set stats $branch [list $arrival $arrival]
    } else {
      lassign [dict get $stats $branch] low high
      dict set stats $branch [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    }
  }
  return $stats
}

# the pins whose delay cells belong to a branch: the group's clock gate, or each ungated register
proc hte_branch_roots {branch} {
  if {[regexp {^group(\d)$} $branch -> gate]} {
    return [list [[[ord::get_db_block] findInst u_core.u_clkrst.u_gate_$gate.u_cell] findITerm CLK]]
  }
  return $::hte_ungated_pins
}

# the balance cell that drives a root pin, if its output drives that pin alone
proc hte_balance_cell_at {iterm} {
  set driver [hte_driver [$iterm getNet]]
  if {$driver eq ""} {
    return ""
  }
  set cell [$driver getInst]
  if {![regexp {^(clkbuf_balance_|eco_clk_)} [$cell getName]]
      || ![regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [[$cell getMaster] getName]]
      || [llength [[$iterm getNet] getITerms]] != 2} {
    return ""
  }
  return $cell
}

# balance cells have plain names
proc hte_cell_delay {cell} {
  set name [$cell getName]
  return [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}

set hte_added_delay {sg13g2_dlygate4sd1_1 0.14 sg13g2_buf_2 0.075}

proc hte_eco_core_skew {target} {
  for {set round 1} {$round <= 12} {incr round} {
    set stats [hte_core_branches]
    set lows {}
    set highs {}
    set text {}
    dict for {branch range} $stats {
      lassign $range low high
      lappend lows [list $branch $low]
      lappend highs [list $branch $high]
      lappend text [format "%s %.3f to %.3f" $branch $low $high]
    }
    set lows [lsort -real -index 1 $lows]
    set highs [lsort -real -decreasing -index 1 $highs]
    lassign [lindex $lows 0] low_branch low
    lassign [lindex $highs 0] high_branch high
    set second_low [lindex $lows 1 1]
    set second_high [lindex $highs 1 1]
    set skew [expr {$high - $low}]
    utl::info FLW 972 [format "eco core clock round %d: skew %.3f ns; %s" $round $skew [join $text {, }]]
    if {$skew <= $target} {
      return
    }
    # take a cell off the latest branch: it must not become the earliest by more than it gains
    set trim_gain 0.0
    set trim_cells {}
    foreach root [hte_branch_roots $high_branch] {
      set cell [hte_balance_cell_at $root]
      if {$cell eq ""} {
        set trim_cells {}
        break
      }
      lappend trim_cells $cell
    }
    if {[llength $trim_cells] > 0} {
      set delay [tcl::mathfunc::max {*}[lmap cell $trim_cells {hte_cell_delay $cell}]]
      lassign [dict get $stats $high_branch] branch_low branch_high
      if {$branch_low - $delay >= $low - 0.02} {
        set trim_gain [expr {min($delay, $high - $second_high)}]
      }
    }
    # or put a cell ahead of the earliest branch, within the latest sink
    set add_gain 0.0
    set add_master ""
    lassign [dict get $stats $low_branch] branch_low branch_high
    foreach {master delay} $::hte_added_delay {
      if {$branch_high + $delay <= $high - 0.02} {
        set gain [expr {min($delay, $second_low - $low)}]
        if {$gain > $add_gain + 0.005} {
          set add_gain $gain
          set add_master $master
        }
      }
    }
    if {max($trim_gain, $add_gain) < 0.02} {
      utl::warn FLW 973 [format "eco core clock: no move gains on a skew of %.3f ns" $skew]
      return
    }
    if {$trim_gain >= $add_gain} {
      utl::info FLW 974 "eco core clock: [llength $trim_cells] cells off $high_branch ([join [lmap cell $trim_cells {$cell getName}] { }])"
      foreach cell $trim_cells {
        hte_eco_remove $cell
      }
    } else {
      utl::info FLW 975 "eco core clock: $add_master ahead of $low_branch"
      foreach root [hte_branch_roots $low_branch] {
        hte_eco_insert $root $add_master
      }
    }
  }
}

# ---------------------------------------------------------------------------------------------
# smp_clk port skew. The limit holds each register on a port path within 0.5 ns of the mean
# clock arrival over all of the clock's registers (the port budgets count from that mean too),
# and the port registers stand at the ends of the clock's longest branches, behind the port
# clock muxes: in run n7 the egress's out_data registers came 0.53 ns after the mean at the
# sign-off. Run e1 put delay ahead of the ingest's mux, read against the port registers' own
# mean, and the sign-off then found 41 of the 50 over (0.643 ns). The port registers are the
# ingest's port_data and port_valid (west) and the egress's out_data and out_valid (east).
proc hte_smp_ports {} {
  set west {}
  set east {}
  set all {}
  foreach pin [all_registers -clock smp_clk -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set arrival [get_property $pin arrival_max_rise]
    lappend all $arrival
    if {[regexp {^u_core\.u_ingest\.port_(data|valid)} $name]} {
      lappend west $arrival
    } elseif {[regexp {^u_core\.u_egress\.out_(data|valid)} $name]} {
      lappend east $arrival
    }
  }
  return [list $west $east [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]]
}

# Each side's port clock mux: a balance cell ahead of it comes out while that side is late,
# and a delay cell goes in while it is early.
proc hte_eco_smp_skew {target} {
  set block [ord::get_db_block]
  set muxes [dict create \
    west [[$block findInst u_core.u_clkrst.u_ingest_clock_mux_port.u_cell] findITerm A0] \
    east [[$block findInst u_core.u_clkrst.u_egress_clock_mux_port.u_cell] findITerm A0]]
  for {set round 1} {$round <= 6} {incr round} {
    lassign [hte_smp_ports] west east mean
    if {[llength $west] == 0 || [llength $east] == 0} {
      utl::error FLW 976 "eco_stage: smp_clk port registers not found"
    }
    set ranges [dict create west [list [tcl::mathfunc::min {*}$west] [tcl::mathfunc::max {*}$west]] \
      east [list [tcl::mathfunc::min {*}$east] [tcl::mathfunc::max {*}$east]]]
    utl::info FLW 977 [format "eco smp_clk ports round %d: west %.3f to %.3f, east %.3f to %.3f, mean of all the clock's registers %.3f" \
      $round {*}[dict get $ranges west] {*}[dict get $ranges east] $mean]
    set moved 0
    foreach side {east west} {
      lassign [dict get $ranges $side] low high
      set root [dict get $muxes $side]
      if {$high - $mean > $target} {
        set cell [hte_balance_cell_at $root]
        if {$cell ne ""} {
          utl::info FLW 978 [format "eco smp_clk ports: %s %.3f ns after the mean; %s (%s) ahead of its port clock mux comes out" \
            $side [expr {$high - $mean}] [$cell getName] [[$cell getMaster] getName]]
          hte_eco_remove $cell
          set moved 1
          break
        }
      } elseif {$mean - $low > $target} {
        utl::info FLW 978 [format "eco smp_clk ports: %s %.3f ns before the mean; a buf_2 ahead of its port clock mux" \
          $side [expr {$mean - $low}]]
        hte_eco_insert $root sg13g2_buf_2
        set moved 1
        break
      }
    }
    if {!$moved} {
      return
    }
  }
}

# ---------------------------------------------------------------------------------------------
# clock sinks far from their driver: a buffer halfway

proc hte_eco_clock_slew {limit} {
  set block [ord::get_db_block]
  set done {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[lsearch -exact $done [$net getName]] >= 0} {
      continue
    }
    set driver [hte_driver $net]
    if {$driver eq ""} {
      continue
    }
    lappend done [$net getName]
    # the farthest sink of the net
    lassign [[$driver getInst] getLocation] dx dy
    set far ""
    set far_distance -1
    foreach load [$net getITerms] {
      if {$load eq $driver || [[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      lassign [[$load getInst] getLocation] lx ly
      set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
      if {$distance > $far_distance} {
        set far $load
        set far_distance $distance
      }
    }
    lassign [[$far getInst] getLocation] fx fy
    set name "eco_clk_[incr ::hte_eco_cells]"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    $far disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $out
    $far connect $out
    $cell setLocation [expr {($dx + $fx) / 2}] [expr {($dy + $fy) / 2}]
    $cell setPlacementStatus PLACED
    # Antenna diodes that the global route's repair put beside the far sink go with it. Left on
    # the leaf net, such a diode holds the net's wire out to the far sink: in runs e6 and e7 the
    # diode ANTENNA_263, 540 um beyond the tdo register's new buffer, kept the TCK leaf at 1.79 mm,
    # and the sign-off read 151.7 ps against 150 at the typical corner on e7's route.
    set kept {}
    foreach load [$net getITerms] {
      if {$load ne $driver && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend kept $load
      }
    }
    foreach diode [$net getITerms] {
      if {[[[$diode getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        continue
      }
      lassign [[$diode getInst] getLocation] ax ay
      set to_far [expr {abs($ax - $fx) + abs($ay - $fy)}]
      set to_rest [expr {abs($ax - $dx) + abs($ay - $dy)}]
      foreach load $kept {
        lassign [[$load getInst] getLocation] lx ly
        set to_rest [expr {min($to_rest, abs($ax - $lx) + abs($ay - $ly))}]
      }
      if {$to_far < $to_rest} {
        $diode disconnect
        $diode connect $out
        utl::info FLW 990 [format "eco clock slew: diode %s, %.0f um from %s and %.0f um from the leaf's other pins, goes to %s" \
          [[$diode getInst] getName] [expr {$to_far / double([$block getDefUnits])}] [[$far getInst] getName] \
          [expr {$to_rest / double([$block getDefUnits])}] "${name}_net"]
      }
    }
    utl::info FLW 979 [format "eco clock slew: %s at %.3f ns; %s/%s, %.0f um from its driver, gets %s halfway" \
      [get_full_name $pin] $slew [[$far getInst] getName] [[$far getMTerm] getName] [expr {$far_distance / double([$block getDefUnits])}] $name]
  }
}

# Output hold at the fast corner. The outputs' last net runs from a port register into its
# pad cell, which repair_timing leaves alone (run n7's extraction: out_data[15] at -0.015 ns,
# 'unable to repair'). A delay cell goes ahead of the pad's input, at the register, on every
# output below the margin; setup on these outputs keeps more than 2 ns (run e1, slow corner).
proc hte_eco_output_hold {margin} {
  set block [ord::get_db_block]
  foreach port [all_outputs] {
    for {set cells 0} {$cells < 2} {incr cells} {
      set paths [find_timing_paths -path_delay min -to $port]
      if {[llength $paths] == 0} {
        break
      }
      set slack [get_property [lindex $paths 0] slack]
      if {$slack >= $margin} {
        break
      }
      set bterm [$block findBTerm [get_full_name $port]]
      set pad_pin ""
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
          set pad_pin [[$iterm getInst] findITerm c2p]
        }
      }
      if {$pad_pin eq "" || $pad_pin eq "NULL"} {
        utl::error FLW 986 "eco_stage: no pad input found for output [get_full_name $port]"
      }
      set driver [hte_driver [$pad_pin getNet]]
      set master [expr {$margin - $slack > 0.05 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1"}]
      set block [ord::get_db_block]
      set name "eco_hold_[incr ::hte_eco_cells]"
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set net [$pad_pin getNet]
      set out [odb::dbNet_create $block "${name}_net"]
      $pad_pin disconnect
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $out
      $pad_pin connect $out
      lassign [[$driver getInst] getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      utl::info FLW 987 [format "eco output hold: %s at %.3f ns, %s ahead of its pad" [get_full_name $port] $slack $master]
    }
  }
}

# ---------------------------------------------------------------------------------------------

# ---------------------------------------------------------------------------------------------
# antenna diodes of the first route

set diode_list $::env(RESULTS_DIR)/5_4_eco_diodes.txt

# each diode of the database: name, master, x, y, orientation and the net on its signal pin
proc hte_write_diodes {path} {
  set out [open $path w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        set net [[$iterm getNet] getName]
      }
    }
    if {$net eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $out [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] $net]
    incr count
  }
  close $out
  utl::info FLW 992 "eco_stage: $count antenna diodes listed in $path"
}

# The diodes of the list that this database lacks go in at their places. A diode whose net this
# database does not have is left out and counted.
proc hte_add_diodes {path} {
  set block [ord::get_db_block]
  set in [open $path r]
  set added 0
  set kept 0
  set unmatched 0
  while {[gets $in line] >= 0} {
    lassign $line name master_name x y orient net_name
    if {[$block findInst $name] ne "NULL"} {
      incr kept
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      incr unmatched
      continue
    }
    set master [[ord::get_db] findMaster $master_name]
    set cell [odb::dbInst_create $block $master "eco_diode_[incr ::hte_eco_cells]"]
    foreach iterm [$cell getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        $iterm connect $net
      }
    }
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr added
  }
  close $in
  utl::info FLW 993 "eco_stage: $added diodes of the first route added, $kept already here, $unmatched without their net"
}

# ---------------------------------------------------------------------------------------------
# gates over the antenna ratio after the first route

set antenna_report $::env(RESULTS_DIR)/5_4_eco_antenna.txt
set antenna_pins $::env(RESULTS_DIR)/5_4_eco_antenna_pins.txt

# The first route's antenna check, and from its report each gate pin over a cumulative ratio:
# instance, pin, layer, ratio and limit
proc hte_write_antenna_pins {report path} {
  check_antennas -verbose -report_file $report
  set in [open $report r]
  set out [open $path w]
  set count 0
  set pin ""
  set layer ""
  set ratio ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin [string map {\\ {}} $name]
    } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*Cumulative area ratio:\s+(\S+)} $line -> value]} {
      set ratio $value
    } elseif {[regexp {^\s*Required ratio:\s+(\S+)\s+\(Cumulative area\)\s+\(VIOLATED\)} $line -> limit]} {
      set slash [string last / $pin]
      puts $out [list [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end] \
        $layer $ratio $limit]
      incr count
    }
  }
  close $in
  close $out
  utl::info FLW 995 "eco_stage: $count gate pins over an antenna ratio after the first route, listed in $path"
}

# each input pin's gate area in the standard cells' LEF: dict of master,pin
proc hte_gate_areas {} {
  set areas [dict create]
  set in [open $::env(SC_LEF) r]
  set master ""
  set pin ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set master $name
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $line -> area]} {
      dict set areas $master,$pin $area
    }
  }
  close $in
  return $areas
}

# A gate over the ratio after the first route, which the second route's diodes did not mend in
# runs g1 and g2 (place26005/A, a buf_1, with its Metal2 wire at 224 times its gate area and no
# room beside it for a diode), gets the same cell at the smallest larger drive whose gate area
# brings the first route's ratio to 80% of the limit or under. Pins of macros and cells without
# a larger drive are left to the second route's diodes and counted.
proc hte_antenna_sizing {path} {
  set block [ord::get_db_block]
  set areas [hte_gate_areas]
  set in [open $path r]
  set sized 0
  set left 0
  while {[gets $in line] >= 0} {
    lassign $line inst_name pin ratio_layer ratio limit
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]
        || ![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> stem drive]
        || ![dict exists $areas [[$inst getMaster] getName],$pin]} {
      incr left
      continue
    }
    set area [dict get $areas [[$inst getMaster] getName],$pin]
    set needed [expr {$area * $ratio / (0.8 * $limit)}]
    set choice ""
    foreach candidate {2 4 8 16} {
      set master [[ord::get_db] findMaster $stem$candidate]
      if {$candidate > $drive && $master ne "NULL" && [dict exists $areas $stem$candidate,$pin]
          && [dict get $areas $stem$candidate,$pin] >= $needed} {
        set choice $master
        break
      }
    }
    if {$choice eq ""} {
      incr left
      continue
    }
    utl::info FLW 996 [format "eco antenna: %s/%s at %.2f on %s (at most %.0f); %s for %s, gate area %.4f for %.4f um2" \
      $inst_name $pin $ratio $ratio_layer $limit [$choice getName] [[$inst getMaster] getName] \
      [dict get $areas [$choice getName],$pin] $area]
    $inst swapMaster $choice
    incr sized
  }
  close $in
  utl::info FLW 997 "eco_stage: $sized gates sized for the antenna ratio, $left pins left to the route's diodes"
}

# ---------------------------------------------------------------------------------------------
# SRAM inputs

# The SRAMs' inputs allow 0.5952 ns of slew at the slow corner (their Liberty's max_transition),
# and the second route can lengthen their nets by more than the repair's margin: in run g1 two
# data pins came out at 0.621 and 0.603 ns, and in run g2 u_core.u_sbuf.g_sram[3]'s A_DIN[49],
# driven by a buf_1 300 um away, came out at 0.709 ns, where the first route's extraction had
# held it under the 25% margin of the repair (at most 0.446 ns). The driver of each SRAM input
# whose slew on the first route is above half the limit gets the next larger drive of its cell,
# until it is under that or there is none.
set hte_macro_slew_target 0.2976

proc hte_macro_input_slew {target} {
  set sized 0
  set left {}
  set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    for {set step 0} {$step < 4} {incr step} {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $target} {
        break
      }
      set driver [hte_driver $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set old [[$inst getMaster] getName]
      set choice ""
      if {[regexp {^(sg13g2_.*_)(\d+)$} $old -> stem drive]} {
        foreach candidate {2 4 8 16} {
          set master [[ord::get_db] findMaster $stem$candidate]
          if {$candidate > $drive && $master ne "NULL"} {
            set choice $master
            break
          }
        }
      }
      if {$choice eq "" || ![$inst swapMaster $choice]} {
        lappend left [get_full_name $pin]
        break
      }
      utl::info FLW 998 [format "eco SRAM input: %s at %.3f ns; driver %s from %s to %s" \
        [get_full_name $pin] $slew [$inst getName] $old [$choice getName]]
      incr sized
    }
  }
  utl::info FLW 999 "eco_stage: $sized drivers of SRAM inputs sized; [llength $left] inputs above [format %.3f $target] ns without a larger driver: $left"
}

set spef_routed $::env(RESULTS_DIR)/5_4_eco_routed

switch $step {
  extract {
    hte_write_diodes $diode_list
    hte_write_antenna_pins $antenna_report $antenna_pins
    hte_extract $spef_routed
    hte_eco_report "the detailed route's database, on its extraction"
    hte_eco_core_skew 10.0
    hte_eco_smp_skew 10.0
    exit
  }
  report {
    hte_extract $::env(RESULTS_DIR)/5_4_eco_report
    hte_eco_report "after the ECO and the second detailed route, on its extraction"
    hte_eco_core_skew 10.0
    hte_eco_smp_skew 10.0
    check_antennas
    exit
  }
}

read_spef ${spef_routed}_$::env(CORNERS).spef
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

if {$step eq "clocks"} {
  hte_add_diodes $diode_list
  hte_eco_clock_slew 0.16
  hte_eco_core_skew 0.45
  hte_eco_smp_skew 0.35
  # The sign-off's extraction read a routed net's slew 10% above this one's (run e5: 2.797 ns
  # against 2.55), and the second route moves nets again, so the repair keeps 25% in hand.
  set ::env(SLEW_MARGIN) 25
  set ::env(CAP_MARGIN) 25
  set nets_before [llength [$block getNets]]
  repair_design_helper
  utl::info FLW 981 "eco_stage: repair_design added [expr {[llength [$block getNets]] - $nets_before}] nets"
  # The repair also splits nets whose antenna diodes take them over the kit's fanout limit of 8
  # (the Liberty limit, which counts the diodes as loads; the sign-off's fanout check leaves them
  # aside). In run e1 that put 43 buffers on 23 nets, among them a buf_1 behind the smp_data[0]
  # pad that took the path to port_data[0] from met to -0.16 ns of setup. Those buffers, named
  # fanout* by the repair, come out again.
  set fanout_buffers {}
  foreach inst [$block getInsts] {
    if {[string match fanout* [$inst getName]] && ![dict exists $before [$inst getName]]} {
      lappend fanout_buffers [$inst getName]
    }
  }
  if {[llength $fanout_buffers] > 0} {
    remove_buffers {*}$fanout_buffers
  }
  utl::info FLW 988 "eco_stage: [llength $fanout_buffers] buffers of the fanout repair taken out"
  detailed_placement
  # Second pass. The nets that the first pass made have no parasitics, so it sized their new
  # drivers on pin loads alone: in run e6 it split two SRAM data nets with a buf_1 each
  # (wire30132, wire30154), which the route then gave 470 to 550 um of wire, and the sign-off
  # read 0.886 and 0.698 ns against the macro's 0.595. Here every net gets a placement
  # estimate and then the routed extraction again, which the unchanged nets take back, so that
  # only the new nets keep their estimate (on run e6's database this read those two pins at 0.69
  # and 0.67 ns, where the pin loads alone gave 0.05). The repair then runs again with the same
  # margins, and its fanout buffers come out as before.
  estimate_parasitics -placement
  read_spef ${spef_routed}_$::env(CORNERS).spef
  utl::info FLW 989 "eco_stage: slew and capacitance with the new nets estimated, before the second pass"
  report_check_types -max_slew -max_capacitance -violators
  set nets_before [llength [$block getNets]]
  repair_design_helper
  utl::info FLW 981 "eco_stage: the second repair_design added [expr {[llength [$block getNets]] - $nets_before}] nets"
  set fanout_buffers {}
  foreach inst [$block getInsts] {
    if {[string match fanout* [$inst getName]] && ![dict exists $before [$inst getName]]} {
      lappend fanout_buffers [$inst getName]
    }
  }
  if {[llength $fanout_buffers] > 0} {
    remove_buffers {*}$fanout_buffers
  }
  utl::info FLW 988 "eco_stage: [llength $fanout_buffers] buffers of the second fanout repair taken out"
  detailed_placement
  check_placement
  estimate_parasitics -placement
  read_spef ${spef_routed}_$::env(CORNERS).spef
  utl::info FLW 989 "eco_stage: slew and capacitance with the new nets estimated, after the second pass"
  report_check_types -max_slew -max_capacitance -violators
  # Setup at the slow corner, by sizing and pin swaps alone, so that no net is made that the
  # extraction has not seen. In run g1 the sign-off read -0.045 ns at three egress FIFO
  # endpoints, on a path where a nor2b_1 drove 106 fF with a 1.37 ns slew; the margin covers the
  # second route's changes to the nets.
  report_worst_slack -max
  repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_size_down -verbose
  hte_antenna_sizing $antenna_pins
  hte_macro_input_slew $hte_macro_slew_target
  detailed_placement
  check_placement
  estimate_parasitics -placement
  read_spef ${spef_routed}_$::env(CORNERS).spef
  utl::info FLW 994 "eco_stage: after the setup repair"
  report_worst_slack -max
  report_checks -path_delay max -group_path_count 5 -format end
  report_check_types -max_slew -max_capacitance -violators
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_clocks.odb
  exit
}

# The routed hold figure moves by a few picoseconds once the new cells are routed, so the
# margin is the flow's 0.05 ns and a little more.
set ::env(HOLD_SLACK_MARGIN) 0.08
set ::env(SETUP_SLACK_MARGIN) 0.0
hte_eco_report "hold step, before repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
hte_eco_output_hold $::env(HOLD_SLACK_MARGIN)
source $::env(HTE_FLOW)/scripts/scan_hold.tcl
hte_scan_hold_repair
read_sdc $::env(RESULTS_DIR)/$sdc
set_propagated_clock [all_clocks]
hte_eco_report "hold step, after repair (new nets without parasitics)"
detailed_placement
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_hold.odb
write_def $::env(RESULTS_DIR)/5_4_eco_hold.def
