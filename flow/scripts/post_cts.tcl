# SRAM clock pins back on the register trees (sram_clocks.tcl).
hte_attach_sram_clocks

# The mode's constraints come back (pre_resize.tcl released some holds), and reading them makes
# the clocks ideal again, so the built tree is propagated before anything is timed: with ideal
# clocks the forwarded out_clk has no latency and the repair below read -2.2 ns on out_data and
# then put hold buffers on those paths (CTS trials b0 to b2).
read_sdc $::env(HTE_SDC_FILE)
set_propagated_clock [all_clocks]

# Flow-only exception, lifted again before the stage writes its constraints: with the slow and
# fast corners loaded together, the timer takes the forwarded out_clk's latency from the slow
# corner in the fast corner's hold check and from the fast corner in the slow corner's setup
# check (CTS trial c2: out_data[8] hold -5.16 ns, out_data[1] setup -2.06 ns, against +2.67 ns
# setup when the slow corner is timed alone). Repair would pad those paths with hold buffers
# for a miss that is not there, so the paths to out_clk are left out of repair here and judged
# by the sign-off, which times one corner at a time.
set_false_path -to [get_clocks out_clk]

# The tree builder buffers the smp_clk pad's net, whose two loads (the root buffer and the
# smp_ready register's test clock mux) both stand beside the pad. Those buffers took 0.22 ns of
# the smp_ready round trip, which has about 0.1 ns to spare, so they come out again.
estimate_parasitics -placement
set pad_net [[[[ord::get_db_block] findInst u_pads.u_pad_smp_clk.u_cell] findITerm p2c] getNet]
set pad_buffers {}
set frontier [list $pad_net]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} {
      lappend pad_buffers [$inst getName]
      lappend frontier [[$inst findITerm X] getNet]
    }
  }
}
if {[llength $pad_buffers] > 0} {
  remove_buffers {*}$pad_buffers
}
utl::info FLW 941 "[llength $pad_buffers] tree buffers taken off the smp_clk pad net"

source $::env(HTE_FLOW)/scripts/clock_balance.tcl
hte_gate_roots_beside_gates
hte_mux_roots_beside_muxes
hte_split_clock_fanout
hte_balance_core_clock
hte_balance_smp_ports

estimate_parasitics -placement
repair_timing_helper
detailed_placement
unset_path_exceptions -to [get_clocks out_clk]

foreach inst $::hte_held_port_cells {
  $inst setPlacementStatus PLACED
}
