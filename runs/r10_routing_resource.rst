Routing resource over the turned SRAMs (trials q1, q2)
=======================================================

Run m3 passed 1,030 global-route overflows to the detailed router, which ended with 9 Metal5
shorts over and beside the west band's inner SRAMs, 51 antenna nets and 4 LVS shorts. The
trials below took run m3's synthesized netlist through the floorplan, placement, the clock tree
and the global route stage of this commit's flow, to judge the cause and the fix at global route.

Cause
-----

The congestion report put every overflow in a horizontal edge over a turned SRAM: the gcell
columns 727, 741, 885 and 900 um of the inner sample SRAMs (x 722 to 914 um) and the matching
columns of the other turned macros::

    violation type: Horizontal congestion
        srcs: net:net28820 net:u_core.u_sbuf.g_sram\[3\].u_sram.rdata\[11\]
        comment: capacity:0 usage:2 overflow:2
        bbox = (741.6000, 1087.2000) - (748.8000, 1094.4000) on Layer -

Over a turned macro, Metal2 to Metal4 are blocked and Metal5 is the only layer that crosses
it. The macro grid of run m3 crossed the macros' east-west Metal4 supply stripes with upright
TopMetal1 straps, two of each net near each long edge, and every stripe under a strap took a
stacked via with a Metal5 landing. The landings, one every 5.6 um along the strap, closed
Metal5 in those columns, so no horizontal track crossed the macro at all.

The demand came from the placement. A script of the nets whose pins lie on both sides of an
inner sample SRAM counted 1,199 of them, most of them its own pins: the read-data capture
registers of the inner SRAMs stood east of the band (176 and 174 nets for the two macros),
and the tie cells of the byte-mask inputs (A_BM, A_BIST_BM, 918 tie-to-SRAM connections in
all) stood 200 to 700 um from their pins, 700 of them further than 200 um.

Fix
---

* Power grid (``flow/scripts/power_grid.tcl``). On a turned macro, Metal5 straps now lie on
  top of the Metal4 stripes, parallel to them, with vias along their length, and join the core
  grid's TopMetal1 straps where they cross. Each half of the macro has its own stripe pitch, so
  each half gets four pairs, 44.96 um apart; the straps take about 14% of the Metal5 tracks over
  the macro and leave the rest free from edge to edge. pdngen placed every strap on its stripe
  (no PDN-0110 warning). The core grid gains its Metal5 straps (2.0 um at 75.6 um) in a grid of
  its own, since in the core grid pdngen looks for Metal5 above each Metal1 rail and stops with
  PDN-0179.
* Placement (``flow/scripts/pin_cells.tcl``). Before global placement, each tie cell that serves
  an SRAM pin, each register that captures an SRAM output and each register that drives SRAM
  inputs alone is placed beside its pins, clear of the halo, and held there through global
  placement: 918 tie cells and 480 registers on run m3's netlist, 586 registers once the MBIST
  bus registers of each wrapper were added.
* Global route (``flow/scripts/global_route_stage.tcl``). Fifty congestion iterations in place
  of ten, and the last incremental route and the antenna repair now stop on overflow, so that
  the detailed router starts only from a clean global route.

Before and after
----------------

=============================  ===========  ============  ============  ============
item                           run m3       trial v1b     trial q1      trial q2
=============================  ===========  ============  ============  ============
macro grid                     TopMetal1    Metal5 on     Metal5 on     Metal5 on
                               stacks       stripes       stripes       stripes
pin cells held                 no           no            yes           yes
congestion iterations          10           10            10            50
overflow after the first route 1,030        422           91            0
overflow after repair          1,030        -             91            0
total wirelength               6.61 m       -             5.42 m        5.42 m
Metal5 use                     7.67%        -             3.37%         3.28%
=============================  ===========  ============  ============  ============

Trial v1b changed the macro grid only, on run m3's placement (with the straps not yet on
their stripes, which does not change the routing resource). The 91 overflows of trial q1 sat in
the one gcell column of each turned 512x64 macro that holds the gap between its short VDD!
stripes and its VDDARRAY! stripes, where the global router sees no Metal5 track; removing every
supply shape over one macro left them there, so they come from the router's model of the
macro, not from the grid. With fifty iterations the router took those nets round, and trial q2
ended its global route stage with no overflow, zero antenna violations on its estimate and
15 hold buffers.

Run m3's congestion map (routed, from the flow's final report) is ``img/m3_congestion.png``;
run n1's follows in its record.

Not run on the trials: the detailed route, extraction and the sign-off; run n1 carries the fix
through them.
