Closure runs n4 and n5: routes across the turned SRAMs
=====================================================

Run n3's sign-off (``r11_closure_n1.rst``) left setup at -2.672 ns, 117 pins over the slew limit,
shift and capture hold at -0.750 ns, 587 ps of clock-pin slew on TCK leaves and 1.149 ns of core
clock skew. This record traces most of them to one cause, detours of the global route round the
turned SRAMs, and gives the runs that follow from it.

The paths of run n3
-------------------

* Setup: the worst path ends at SRAM 3's ``A_ADDR[3]``. Its last cell is a hold buffer
  (``dlygate4sd3_1``) at (938, 722) um, east of the macro, whose net reaches the pin on the
  macro's west edge at (722, 824) through 2,646 um of wire, against 320 um between the two: the
  route goes up to Metal5, east to x = 1,699 um, down Metal4 to the south port strip at
  y = 395 um, west along it under the sample SRAMs, and north up the pair's channel. The net
  carries 536 fF and its slew reaches 4.66 ns, which the macro's setup table extrapolates to
  3.34 ns. The hold buffers on these paths are real: the kit's Liberty gives the 512x64 SRAM
  0.85 ns of address hold and 1.05 ns of data hold at the slow corner, and a path of a few gates
  from a register is shorter than that.
* Of 70,877 routed nets, 148 are longer than their bounding box's half perimeter by over 500 um.
  Nearly all of them join a cell just east of SRAM 3 or SRAM 1 (x = 935 to 960 um) to the H1 or
  H0 pair's channel (x = 622 to 722 um), among them the address nets above, two leaf nets of
  group 2's clock (the SRAM clock buffers' net, 2,175 um for a 364 um box) and three TCK leaf
  nets (up to 2,685 um), whose slew gave the 587 ps at the TAP's status synchronizer.
* Capture and shift hold: the ingest's test clock mux (``mux2_1``) stands beside the smp_clk pad
  at (368, 363) um and drove its two root buffers at (1,291, 769) um, 1,338 um of wire with
  177 fF and a 1.12 ns slew, 0.90 ns at the slow corner. In test mode that put the ingest's
  port-side registers 1.6 ns after the core-side registers of group 2: the read pointer into its
  synchronizer was 0.750 ns short of hold, and the capture-mode port registers 1.31 ns from
  their mean against 1.2.
* Scan inputs: with the group clock of shift mode generated at its gate, the timer launched
  the scan inputs at the gate output, one group-clock latency after the pad edge. Timed from the
  pad edge, as the interface reference states, the chain heads were 0.72 ns short of hold at the
  fast corner on run n3 (a probe with ``set_input_delay -source_latency_included``, which the
  sign-off does not accept in a mode's constraints), which the netlist simulations of
  ``r13_netlist_sims.rst`` had shown.

The global router's wall
------------------------

Global routing of run n3's tree database without congestion iterations (``global_route
-congestion_iterations 0``) left 4,026 overflows, 3,658 of them in gcells of no capacity, in
columns over the turned SRAMs: 297 in the column at x = 756 um over SRAM 3 and SRAM 1 (25
gcells from y = 547 to 1,634 um) and 49 at x = 1,872 um over MagSgn 0. Nothing in the database
lies in that column on Metal5. Experiments, each on the same database:

=============================================  ==============  ==============================
global route input                             overflow (0     after 50 congestion iterations
                                               iterations)
=============================================  ==============  ==============================
as built                                       4,026           80 nets detoured by over 500
                                                               um, 12 by over 1,000; detour
                                                               sum 132,199 um
the Metal5 straps over the SRAMs removed       column kept     not run
SRAM abstracts without the Metal4 band         column gone     1 net over 500 um; detour sum
                                                               8,950 um
=============================================  ==============  ==============================

Each SRAM abstract of the kit has a Metal4 obstruction band about 6 um wide across the whole
macro near its pin edge (39.085 um in on the 1P SRAMs, 47.305 um on the row store), in pieces
between the supply stripes. On the turned macros it stands north-south, and FastRoute reads
no horizontal capacity in its gcell column, on Metal5 as well, so every net that must cross
the macro from the core to its pin edge is routed round it; the congestion iterations that
clear the overflow make the detours. Deleting the band from the masters of a database copy did
not take (the copy kept the masters' shapes), so the band was tested with run-time copies of the
abstracts, read with a DEF of the database.

The guide session (``flow/scripts/guide_lefs.py``, ``macro_guides.tcl``, ``load_guides.tcl``)
routes the global route stage's final netlist once more with run-time copies of the three
abstracts that leave out only the band pieces, and puts its guides into ``5_1_grt.odb`` in place
of the stage's own. The database, the detailed router and the sign-off keep the kit's
abstracts, so the band still blocks Metal4 there. On run n3's global route database the
session routed with no overflow in 12 s, 5.28 million um of wire against 5.44 million, and one
net over 500 um of detour.

Other changes
-------------

* ``global_route_stage.tcl``: a second round of design, setup and hold repair on the route that
  goes on, before the antenna repair. Run n3 left the stage at -0.95 ns, and no repair had seen
  the routes of its hold and scan hold buffers. The first attempt of n4 placed the round after
  the antenna repair, where repair_design stopped on inconsistent parasitics (EST-0104).
* ``scan_hold.tcl``: the FIFO synchronizers' first stages and the chain heads' scan inputs,
  timed from the core_clk pad edge, are repaired with the scan hops.
* ``hte_chip_shift.sdc``: the scan inputs timed from ``core_clk``, the pad's own clock, so that
  they start at the pad edge. ``hte_chip_func.sdc`` and ``hte_chip_mbist.sdc``: the scan inputs'
  paths into SCD pins get a 12 ns bound of their own (scan_en is held low there), since their
  shift-mode hold delay met the 8 ns smp_clk bound (-0.27 ns in n4's global route stage). A false
  path in its place failed the sign-off's crossings bound in an early run, and
  ``-source_latency_included`` its constraint reader.
* ``clock_balance.tcl`` (run n5 only): the test clock muxes' root buffers beside their muxes.

Run n4 starts from run n3's tree database; run n5 rebuilds the tree from n3's placement with the
mux change. Run n6 took n5's global route through the detailed route with three antenna rounds.
Run n7 took n5's tree through the global route stage again with the synchronizers' first stages
all repaired in test mode and the settled constraints (commit 3a1b221; the constraints of its
global route stage were rewritten while runs n4 and n5 were in theirs).

Results
-------

All figures are the sign-off's, at the slow corner in func mode unless named.

====================================  ==================  ==================  ==================
item                                  run n3              run n4              run n5
====================================  ==================  ==================  ==================
global route stage's guides           own (detoured)      guide session       guide session
func setup, functional paths          -2.672 ns, 34       met                 met
func setup, all                       -2.672 ns           -2.447 ns, 2        -2.124 ns, 2
                                                          (scan input into    (the same)
                                                          port_valid)
shift hold, fast                      -0.302 ns, 10       -0.381 ns, 2        -0.162 ns, 2
                                                          (chain heads)       (chain head)
shift and capture hold, slow          -0.750 ns           -0.524 ns           met; capture fast
                                                          (u_sync_request)    -0.093 ns
func output hold, fast                met                 met                 -0.008 ns (out_data[15])
pins over slew / capacitance, slow    117 / 28            24 / 0              9 / 0
smp_clk port skew, func               met                 met                 0.544 ns against 0.5
capture port skew, slow               1.31 ns             1.212 ns            met
clock-pin slew, typical               587 ps, 29 pins     178 ps, tdo         177 ps, tdo
antenna nets                          8                   8                   8
router markers                        0                   0                   0
DRC, LVS                              clean               not run             clean
core clock insertion / skew, slow     3.590 / 1.149 ns    not run             3.394 / 0.980 ns
core clock insertion / skew, fast     1.774 / 0.697 ns    not run             1.444 / 0.377 ns
====================================  ==================  ==================  ==================

Run n5's whole sign-off (with ``--record``, configuration of 4bcd750) ended in SIGNOFF FAIL with
23 checks passed: crossings failed because the constraints of that commit bounded the scan inputs
from their ports, which made them asynchronous inputs to the crossing check (fixed in 7a35580,
which passes crossings, constrained, sdc and exceptions on n5's database). Its power was
89.12 mW and its drop 0.497% on VDD and 0.408% on VSS. The clock figures are
``scripts/clock_report.py`` on the sign-off's SPEF: the four ungated registers (the scan phase
counter and the core reset synchronizer) sit at 3.24 to 3.39 ns, behind the delay cells that the
tree stage's balancing gave them against branches that were 3.7 ns long on placement estimates
and came out 2.8 to 3.1 ns long once routed; without them the skew is 0.648 ns.

* The setup miss of n4 and n5 is the chain head ``port_valid`` (chain 4, group 2): its scan input
  carries eleven delay cells, 8.7 ns at the slow corner, against the 12 ns bound of the func
  constraints and the 10 ns pad period of shift mode. Five came in the first round of the
  global route stage and six in the second, while that stage read constraints that left the
  path without a setup check (the false path of 8419ac8); with the bound in place (run n7) the
  hold repair stops short of it.
* In run n6 the second antenna round found the same 8 nets as the first and changed nothing,
  and the run was stopped in the third; the flow keeps one round.
* The smp_clk port skew of n5 comes from the mux change: the ingest's branch now starts beside
  its mux, so the tree stage's west-east balance, made on placement estimates, left the
  egress's registers 0.54 ns after the mean once routed (run n4, without the change: met).

Run n7, the closing run
-----------------------

Run n7 (flow of 3a1b221 from n5's tree database; detailed route with one antenna round, stages
of de72dc4) ran the whole sign-off with ``--record`` on the configuration of 7a35580
(``runs/signoff_n7.txt``, ``runs/signoff.csv``): SIGNOFF OPEN with 24 checks passed and routing,
antenna, slack, clocks and electrical open, each under its row in ``signoff/pending``.

* Setup is met in every mode and at every corner, worst +0.240 ns (func, slow). The chain head
  ``port_valid`` carries no more delay than its bound allows.
* Hold: capture hold is met (the ingest's request synchronizer now repaired with the others).
  Left: shift hold -0.160 ns at the fast corner and -0.076 ns at the typical corner at the chain
  head ``out_words[26]`` (scan input ``smp_data[2]``), which the global route stage repaired to
  +0.15 ns on its own estimate, while the routed clock to it came about 0.3 ns later; and the
  output hold of ``out_data[15]``, -0.008 ns at the fast corner (func and MBIST).
* Electrical: 21 pins over the slew limit at the slow corner (worst 2.993 ns against 2.507 on a
  placement buffer's net that carries antenna diodes) and one over capacitance (308 fF).
* Clocks: smp_clk port skew 0.546 ns against 0.5 at the slow corner in func and MBIST (as n5);
  clock-pin slew 177 ps on three TCK pins at the typical corner (the tdo register). Core clock
  (``scripts/clock_report.py`` on the sign-off SPEF): insertion 3.398 ns slow and 1.445 ns fast,
  met; skew 0.985 ns slow (0.640 ns among the four groups), 0.378 ns fast; hold buffers 3.31% of
  the cell area.
* 11 nets over the antenna ratio (worst 487 on Metal2).
* DRC (main and density decks) and LVS clean; power 89.10 mW with a drop of 0.495% on VDD and
  0.408% on VSS; the shift workload (``make shift-power``) 50.78 mW, 0.249% and 0.205%.
* Own scripts: ``scan_shift_sim.py`` (8 chains, 6,985 flops, 25,719 bits) and ``xcheck_sim.py``
  pass, ``utilization.py`` gives 52.32%, ``top_layer_check.py`` passes, ``clock_report.py``
  fails on the skew above.
* ``make views`` on n7 passes its check (218 port figures per corner within 0.10 ps).
* ``make -j 5 netlist-sims`` on n7's final netlist (SDF from its sign-off SPEF: 64,693 cells,
  158,944 interconnects) passes at the slow and the fast corner: the TAP; scan shift with the
  inputs 4.0 ns and 0.0 ns after their pad edge (eight chains, 17,447 shifted bits and 6,985
  captured flops each time, no error); MBIST clean (fail bits 000000000) and with a fault
  injected into MagSgn 1's model (000100000). A first attempt was stopped from outside by a
  process match on the sign-off folder's name and was run again whole. The SPEF of these
  simulations and of ``make views`` is the extraction of a first whole sign-off of n7 with a copy
  of the configuration (``--out build/signoff/n7``), stopped after its timing checks in favour of the
  recorded run on the same database with the same extraction deck.

Netlist simulations on run n5
-----------------------------

``make -j 3 netlist-sims`` on n5's final netlist with SDF from its sign-off SPEF (64,695 cells,
158,946 interconnects, 21,099 data pins with a negative hold) passed at both corners: the TAP
(IDCODE, BYPASS, SAMPLE/PRELOAD, EXTEST over every boundary cell, SCAN_MODE and MBIST entry),
scan shift with the inputs 4.0 ns and 0.0 ns after their pad edge (eight chains, 17,447 shifted
bits and 6,985 captured flops checked each time, no error), and MBIST (clean run fail bits
000000000; with a fault injected into MagSgn 1's model, 000100000, that SRAM's bit alone).
