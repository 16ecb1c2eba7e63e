# The core clock's branches after the tree is built (post_cts.tcl): each group's root buffers
# beside its clock gate, then the branches balanced against each other.
#
# The tree builder places a net's root buffer at the centre of its sinks. On a clock gate's
# output that leaves a long wire on the gate's weak output: group 3's root for its two port
# clock muxes sat 400 um east of the gate, and the gate took 0.68 ns with a 0.74 ns slew at
# the slow corner (CTS trial b1). Every buffer that a gate drives is moved beside the gate,
# so the gate sees short wires and the buffers drive the long ones.

proc hte_gate_roots_beside_gates {} {
  set block [ord::get_db_block]
  set moved 0
  for {set gate 0} {$gate < 4} {incr gate} {
    set inst [$block findInst u_core.u_clkrst.u_gate_$gate.u_cell]
    if {$inst eq "NULL"} {
      utl::error FLW 934 "clock_balance: clock gate $gate not found"
    }
    lassign [$inst getLocation] x y
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || ![string match "sg13g2_buf_*" [[$load getMaster] getName]]} {
        continue
      }
      $load setLocation $x $y
      $load setPlacementStatus PLACED
      incr moved
    }
  }
  utl::info FLW 935 "clock_balance: $moved gate root buffers moved beside their gates"
}

# The same for the test clock muxes, which pass the port domains' clocks in the functional mode
# and their groups' clocks in test mode. In run n3 the ingest's mux2_1 stood beside the smp_clk
# pad and drove its two root buffers 1.3 mm away at the sinks' centre (177 fF, 1.12 ns of slew,
# 0.90 ns at the slow corner): in capture mode the ingest's port registers came 1.31 ns after
# the mean of the port registers against 1.2 ns, and its synchronizer inputs 0.75 ns short of
# hold. The buffers move beside their mux and drive the long wire themselves.
proc hte_mux_roots_beside_muxes {} {
  set block [ord::get_db_block]
  set moved 0
  set muxes 0
  foreach inst [$block getInsts] {
    if {![string match "u_core.u_clkrst.u_*_clock_mux*.u_cell" [$inst getName]]} {
      continue
    }
    incr muxes
    lassign [$inst getLocation] x y
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || ![string match "sg13g2_buf_*" [[$load getMaster] getName]]} {
        continue
      }
      $load setLocation $x $y
      $load setPlacementStatus PLACED
      incr moved
    }
  }
  if {$muxes == 0} {
    utl::error FLW 960 "clock_balance: no test clock mux found"
  }
  utl::info FLW 961 "clock_balance: $moved root buffers moved beside $muxes test clock muxes"
}

# Balancing of the core clock's branches.
#
# The tree builder balances each clock gate's tree on its own, not the gated trees against
# each other nor against the four ungated registers on the trunk (the scan phase counter and
# the core reset synchronizer). In run y the branches' latest sinks were 1.80 ns (ungated),
# 3.46, 4.59, 4.37 and 4.77 ns (groups 1, 0, 2, 3) at the slow corner, against a skew limit of
# 0.6 ns over all sinks (runs/r06_clock_tree.rst). Each early branch gets delay cells ahead
# of its root, one at a time, until its latest sink is within 0.08 ns of the latest branch:
# ahead of the group's clock gate, or of each ungated register's clock pin.

proc hte_branch_of {iterm} {
  # walk back from a sink's clock net over tree cells to the clock gate that starts it
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ungated
    }
    if {[regexp {u_gate_(\d)\.u_cell$} [$driver getName] -> gate]} {
      return group$gate
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} [[$driver getMaster] getName]]} {
      return ungated
    }
    set net [[$driver findITerm A] getNet]
  }
  return ungated
}

proc hte_branch_latencies {} {
  estimate_parasitics -placement
  set latest [dict create]
  set ::hte_ungated_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set branch [hte_branch_of $iterm]
    set latency [get_property $pin arrival_max_rise]
    if {![dict exists $latest $branch] || $latency > [dict get $latest $branch]} {
      dict set latest $branch $latency
    }
    if {$branch eq "ungated"} {
      lappend ::hte_ungated_pins $iterm
    }
  }
  return $latest
}

# a delay cell ahead of one input pin, placed at the pin's cell
proc hte_insert_delay {iterm master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set name "clkbuf_balance_[incr ::hte_balance_cells]"
  set cell [odb::dbInst_create $block $master $name]
  set net [$iterm getNet]
  set out [odb::dbNet_create $block "${name}_clk"]
  $out setSigType CLOCK
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  $iterm connect $out
  lassign [[$iterm getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

proc hte_balance_core_clock {} {
  set ::hte_balance_cells 0
  set block [ord::get_db_block]
  for {set round 1} {$round <= 16} {incr round} {
    set latest [hte_branch_latencies]
    set target 0.0
    dict for {branch latency} $latest {
      set target [expr {max($target, $latency)}]
    }
    set report {}
    dict for {branch latency} [lsort -stride 2 -index 0 $latest] {
      lappend report [format "%s %.3f" $branch $latency]
    }
    utl::info FLW 931 "clock_balance: round $round, latest sink per branch: [join $report {, }]"
    set inserted 0
    dict for {branch latency} $latest {
      set deficit [expr {$target - $latency}]
      if {$deficit < 0.09} {
        continue
      }
      if {$deficit > 1.0} {
        set master sg13g2_dlygate4sd3_1
      } elseif {$deficit > 0.5} {
        set master sg13g2_dlygate4sd1_1
      } else {
        set master sg13g2_buf_2
      }
      if {[regexp {^group(\d)$} $branch -> gate]} {
        hte_insert_delay [[$block findInst u_core.u_clkrst.u_gate_$gate.u_cell] findITerm CLK] $master
      } else {
        foreach iterm $::hte_ungated_pins {
          hte_insert_delay $iterm $master
        }
      }
      incr inserted
    }
    if {$inserted == 0} {
      break
    }
  }
  if {$inserted != 0} {
    utl::warn FLW 932 "clock_balance: branches still apart after 16 rounds"
  }
  utl::info FLW 933 "clock_balance: $::hte_balance_cells delay cells"
}

# Balancing of smp_clk's port registers.
#
# smp_clk enters at the south end of the west edge. The ingest's port registers sit beside
# their west pads and the egress's beside their east pads, at the end of a 2 mm trunk, so in
# run m3 the east registers came 1.75 ns after the west ones at the slow corner and all 17 of
# them stood more than 0.5 ns after the mean of the 50 port registers. The west branch gets
# delay cells ahead of its port clock mux until every port register is within 0.3 ns of the
# mean. (smp_ready and tdo are clocked apart, see [[timing.offset]] in the sign-off configuration.)
proc hte_smp_port_arrivals {} {
  estimate_parasitics -placement
  set arrivals [dict create west {} east {}]
  foreach pin [all_registers -clock smp_clk -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[string match u_core.u_ingest.port_* $name]} {
      dict lappend arrivals west [get_property $pin arrival_max_rise]
    } elseif {[string match u_core.u_egress.out_* $name]} {
      dict lappend arrivals east [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc hte_balance_smp_ports {} {
  set block [ord::get_db_block]

  # The out_clk echo leaves through its mux straight from the east trunk, while the output
  # data come from registers three tree levels below the port mux. The pad rises 0.47 ns
  # slower than it falls into 5 pF at the fast corner, so the data must leave the core at
  # least that much after the echo; the tree levels gave 0.46 ns in run m3 and the output hold
  # missed by 0.056 ns on 9 outputs. A delay cell ahead of the output registers' port mux
  # adds to the registers' clock, not to the data, so the echo stays an echo of the launch.
  hte_insert_delay [[$block findInst u_core.u_clkrst.u_egress_clock_mux_port.u_cell] findITerm A0] \
    sg13g2_dlygate4sd1_1

  set mux_pin [[$block findInst u_core.u_clkrst.u_ingest_clock_mux_port.u_cell] findITerm A0]
  for {set round 1} {$round <= 12} {incr round} {
    set arrivals [hte_smp_port_arrivals]
    set all [concat [dict get $arrivals west] [dict get $arrivals east]]
    if {[llength [dict get $arrivals west]] == 0 || [llength [dict get $arrivals east]] == 0} {
      utl::error FLW 937 "clock_balance: smp_clk port registers not found"
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
    set west_max [tcl::mathfunc::max {*}[dict get $arrivals west]]
    set west_min [tcl::mathfunc::min {*}[dict get $arrivals west]]
    set east_max [tcl::mathfunc::max {*}[dict get $arrivals east]]
    set east_min [tcl::mathfunc::min {*}[dict get $arrivals east]]
    utl::info FLW 938 [format "clock_balance: smp_clk ports round %d, west %.3f to %.3f, east %.3f to %.3f, mean %.3f" \
      $round $west_min $west_max $east_min $east_max $mean]
    set deficit [expr {$east_max - $mean - 0.3}]
    if {$deficit < 0.04 || $west_max + 0.1 > $east_max} {
      break
    }
    # adding d to the west moves the mean by d times the west share
    set share [expr {[llength [dict get $arrivals west]] / double([llength $all])}]
    set needed [expr {$deficit / (1.0 - $share)}]
    if {$needed > 0.7} {
      set master sg13g2_dlygate4sd3_1
    } elseif {$needed > 0.3} {
      set master sg13g2_dlygate4sd1_1
    } else {
      set master sg13g2_buf_2
    }
    hte_insert_delay $mux_pin $master
  }
}

# The kit's fanout limit of 8 holds on clocks too, and the tree builder's upper levels drive
# up to 16 buffers (four group 1 buffers in run m3). Each such buffer is cloned at the same
# level: the clone takes the half of the loads on the far side of the median along the
# loads' longer spread.
proc hte_split_clock_fanout {} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= 8} {
      continue
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set points {}
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      lappend points [list $load $x $y]
    }
    set xs [lsort -integer [lmap p $points {lindex $p 1}]]
    set ys [lsort -integer [lmap p $points {lindex $p 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set name "[$inst getName]_split"
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    set clone_net [odb::dbNet_create $block "${name}_clk"]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm X] connect $clone_net
    # The clone stands beside the buffer: moved to the middle of its loads in run n1, the clone
    # of the ingest clock mux's buffer put 200 fF on the mux and 1.07 ns into test-mode clocks.
    $clone setLocation {*}[$inst getLocation]
    $clone setPlacementStatus PLACED
    foreach p [lrange $points $half end] {
      set load [lindex $p 0]
      $load disconnect
      $load connect $clone_net
    }
    incr split
  }
  utl::info FLW 943 "clock_balance: $split clock buffers over a fanout of 8 split in two"
}

# Balancing of the core clock's leaves on extracted parasitics (eco_stage.tcl).
#
# Balanced on placement parasitics, run n1's routed tree reached 3.20 ns at its latest sink
# but 2.44 ns at its earliest, a skew of 0.76 ns against 0.6 (groups 2 and 3 spread 0.66 and
# 0.51 ns on their own). Each leaf buffer whose earliest sink is more than the allowed skew
# ahead of the latest sink of the whole tree gets a delay cell ahead of its input, sized so
# that its own latest sink stays behind the tree's latest.
proc hte_balance_leaves {window} {
  set leaves [dict create]
  set latest 0.0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set latest [expr {max($latest, $arrival)}]
    set iterm [sta::sta_to_db_pin $pin]
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set name [$driver getName]
    if {[dict exists $leaves $name]} {
      lassign [dict get $leaves $name] low high
      dict set leaves $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    } else {
      dict set leaves $name [list $arrival $arrival]
    }
  }
  set floor [expr {$latest - $window}]
  set block [ord::get_db_block]
  set inserted 0
  dict for {name span} $leaves {
    lassign $span low high
    set room [expr {$latest - $high}]
    set deficit [expr {$floor - $low}]
    if {$deficit <= 0.0} {
      continue
    }
    # delay cells' slow-corner delays into a leaf buffer, measured in run n1's tree stage
    set master ""
    foreach {cell delay} {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd1_1 0.22 sg13g2_buf_2 0.1} {
      if {$delay <= $room && $delay <= $deficit + 0.1} {
        set master $cell
        break
      }
    }
    if {$master eq ""} {
      continue
    }
    hte_insert_delay [[$block findInst $name] findITerm A] $master
    incr inserted
  }
  utl::info FLW 944 [format "clock_balance: latest sink %.3f ns, %d leaves below %.3f ns delayed" $latest $inserted $floor]
}
