ECO timed on the routed database: runs e1 to e4
=============================================

Run n7 (``r14_closure_n4.rst``) met its figures on the global route stage's estimates and
missed some of them once routed. This record gives the ECO stage that times its edits on the
routed database's own extraction (``flow/scripts/eco_stage.tcl``, part of ``make route`` since
e005e10), and its runs on n7's detailed route.

What n7 left, on routed parasitics
----------------------------------

From n7's sign-off and from sessions on its database with the sign-off's SPEF:

* Core clock skew 0.985 ns (``scripts/clock_report.py``): the four ungated registers (scan phase
  counter, core reset synchronizer) sit behind chains of seven balance cells (two
  ``dlygate4sd3_1``, two ``dlygate4sd1_1``, three ``buf_2``) that the tree stage sized against
  branches 3.7 ns long on placement estimates; routed, the groups end 2.78 to 3.05 ns after the
  pad and the ungated registers at 3.24 to 3.40 ns. Group 3 starts 0.16 ns before the next group.
* smp_clk port skew 0.546 ns: the sign-off holds each register on a port path within 0.5 ns of
  the mean arrival over all of the clock's 648 registers (1.975 ns), and the egress's out_data
  registers stand at the end of the east branch (2.50 to 2.52 ns) behind a ``dlygate4sd1_1``
  that the tree stage put ahead of their port clock mux for output hold.
* TCK clock-pin slew 177 ps at the typical corner: the tdo register stands by its pad, 1.29 mm
  from the leaf buffer that clocks it and three TAP registers.
* 21 slew pins and 1 capacitance pin at the slow corner, on nets whose antenna diodes came after
  the last repair.
* Hold: shift mode -0.160 ns at the fast corner from smp_data[2] into a chain head's scan input;
  output hold -0.008 ns at out_data[15]. ``repair_timing -hold`` on the extraction reports
  out_data[15] (-0.015 ns in the stage's own timing) as unable to repair: the net runs from the
  port register into the pad cell.
* 11 nets over the antenna ratio; the diodes stand beside the gates, but the route joins them
  on a higher layer than the long segment at the gate (net27357: the diode 3 um from
  ``_172154_``, Metal2 ratio 487 at its B2 pin).

The stage
---------

``flow/scripts/eco_stage.tcl`` runs in four steps, each a ``make run`` session; ``make route``
runs them after the first detailed route:

``extract`` (slow corner)
  OpenRCX extraction of the routed database (``5_4_eco_input.odb``, a copy of the first
  ``5_route.odb``) with the platform's rules, into ``5_4_eco_routed.spef``, and its report.
``clocks`` (slow corner)
  On the global route stage's database (``5_4_eco_grt.odb``, a copy of ``5_1_grt.odb``) timed
  on that extraction: a buffer halfway between a clock driver and a sink above 0.16 ns of slew;
  balance cells off the latest core clock branch or delay cells ahead of the earliest, one at a
  time, until the skew is under 0.45 ns; a balance cell off (or a ``buf_2`` ahead of) a port
  clock mux while its side is more than 0.35 ns from the mean arrival of all the smp_clk
  registers; ``repair_design`` for slew and capacitance, with the buffers of its fanout repair
  taken out again (the Liberty fanout limit counts the antenna diodes as loads, the sign-off
  does not). Each measurement and edit is logged (FLW-0972 to FLW-0981, FLW-0988).
``hold`` (fast corner alone)
  ``repair_timing -hold`` with a margin of 0.08 ns; a delay cell ahead of the pad on each output
  below that margin (FLW-0987), since the repair leaves the nets into the pad cells alone; the
  test-mode hold repair of ``scan_hold.tcl``. Written as ``5_4_eco_hold.odb`` and ``.def``, which
  take the place of ``5_1_grt.odb`` and ``.def``; the guide session (``macro_guides.tcl``,
  ``load_guides.tcl``) and the flow's detailed route stage then run again.
``report`` (slow corner)
  Extraction of the second detailed route, its worst paths, the core clock branches and the
  smp_clk port registers against the mean.

Why the edits go into the global route database: the detailed router of this OpenROAD cannot
read back its own routed database. On n7's it stopped with DRT-1010 (an unsupported
non-orthogonal wire) on 56 nets, each at a pin-access jog with an extension after a bend
(mostly at SRAM pins), where it draws the segment from the point before the bend; with those
nets' wires taken off it read 708,576 violations into its first iteration (378,296 Metal3
shorts, 183,204 Metal2 minimum-area), and that trial was stopped. Run e1 then took every signal
wire off and routed the whole design again from the guides: the router ended with no
violation, but its database held none of the router's minimum-area patches (n7: 48,135 nets
carry them), and the sign-off's routing check found 16,545 Metal2, 2,037 Metal3 and 293 Metal4
minimum-area markers and 20 Metal2 spacing markers, against none on n7.

A check that the stage makes fails on bad input: ``ECO_STEP=bogus`` stops with FLW-0970, and a
step run at the wrong corner (``ECO_STEP=hold CORNERS=slow``) with FLW-0971.

Run e1
------

The stage of e005e10 to 33c33c6, with its edits made in the routed database and every wire
routed again from the guides (above), on n7's detailed route; sign-off with a copy of the
configuration whose files point at the run (``--out build/signoff/e1``; items that the project
lists as pending show as failed there).

* The clock step: skew 0.983 → 0.403 ns in its own timing (a ``dlygate4sd1_1`` and a
  ``buf_2`` ahead of group 3, a ``dlygate4sd1_1`` ahead of group 0, three cells off each
  ungated register); the tdo register got a ``buf_8`` halfway; the smp_clk step read the port
  registers against their own mean and put a ``dlygate4sd1_1`` and a ``buf_2`` ahead of the
  ingest's mux; ``repair_design`` found 5 slew, 1 capacitance and 23 fanout violations and
  added 43 buffers.
* The hold step repaired the test-mode chain head (-0.165 → +0.107 ns) and put a delay cell
  ahead of 16 of the 17 output pads.
* Sign-off: electrical 37 of 37 passed (n7: 21 slew pins, 1 capacitance pin); every hold check
  met in every mode and corner; the TCK clock-pin slew passed; antenna 4 nets; the routing
  check failed on the missing patches above, and the DRC main deck on 8 Metal2 spacing markers
  (M2.b). Two new misses: setup -0.153 ns from
  smp_data[0] to port_data[0] (a ``buf_1`` that the fanout repair put behind the pad, 0.79 ns),
  and the smp_clk port skew at 0.643 ns with 41 of 50 over, since the ingest was moved away
  from the mean that the sign-off uses.

The three misses were made by the stage, and each was changed at its cause: the fanout
repair's buffers come out again (33c33c6); the smp_clk step reads the mean of all the clock's
registers, as the sign-off does, and takes the egress's balance cell out, the outputs' hold
being mended on the data paths; the edits go into the global route database (ebedcaa). Runs e2
(fanout buffers out, antenna rounds) and e3 (the new smp_clk step) were stopped in their
detailed routes once e1's routing check showed that a route of the edited routed database
lost its patches.

Run e4
------

The stage of ebedcaa on n7's detailed route (``5_route.odb``) and global route database
(``5_1_grt.odb``). The clock step took the core clock skew from 0.983 to 0.403 ns in its own
timing and put the egress 0.544 ns after the mean of all 648 smp_clk registers, whose
``dlygate4sd1_1`` then came out; the hold step repaired 23 endpoints. The machine was replaced
during the detailed route (iteration 1, 14,924 violations), and every database of runs n7 and
e1 to e4 was lost with it. Nothing of e4 beyond its logs' figures above was read.

Run e5
------

``make gds`` on a clean checkout of 1469028 (the flow of ebedcaa), from synthesis to the sealed
GDS with ``NUM_CORES=12``, in 98 minutes; then the whole sign-off with ``--record``
(``runs/signoff_e5.txt``).

* Global route stage: no overflow; the stage's report reads the out_clk group at -0.83 ns of
  setup and -3.54 ns of hold with both corners loaded; the sign-off, which times one corner at
  a time, meets both.
* First detailed route: 33,003 violations at iteration 0, none at iteration 5; the antenna
  round put 246 diodes on 146 violations and left 16 nets.
* Clock step: core clock skew 0.991 → 0.455 ns (a ``dlygate4sd1_1`` ahead of groups 3 and 0,
  12 balance cells off the ungated registers); the egress 0.512 ns after the mean (2.105 ns),
  its balance cell out, then both sides 0.25 to 0.32 ns after the mean; the tdo register's leaf
  split by a ``buf_8``; ``repair_design`` found 1 slew and 16 fanout violations, and the 26
  buffers of the fanout repair came out again.
* Hold step: 31 endpoints under the margin, a delay cell ahead of each of the 17 outputs (two on six);
  hold +0.08 ns after.
* Second detailed route: no violation; 7 antenna nets. The report step reads setup +0.21 ns,
  hold +0.12 ns, core clock skew 0.436 ns, smp_clk ports 0.26 to 0.34 ns after the mean.

Sign-off of run e5 (``--record``, 47 minutes on eight jobs): SIGNOFF FAIL with 24 checks passed.

.. list-table::
   :header-rows: 1

   * - item
     - run n7
     - run e5
   * - setup, worst of every mode and corner
     - +0.240 ns
     - +0.235 ns
   * - hold, worst of every mode and corner
     - -0.160 ns (shift, fast, a chain head); output hold -0.008 ns
     - +0.075 ns (fast); output hold met
   * - smp_clk port skew, slow
     - 0.546 ns, 17 of 50 over
     - 0.350 ns, none over
   * - TCK clock-pin slew, typical
     - 177 ps on 3 pins
     - met
   * - core clock skew, slow (``scripts/clock_report.py``)
     - 0.985 ns
     - 0.455 ns (insertion 3.103 ns)
   * - electrical, slow
     - 21 slew pins, 1 capacitance pin
     - 8 slew pins on 2 nets
   * - antenna
     - 11 nets
     - 7 nets
   * - DRC, LVS
     - clean
     - clean

The slack and clocks checks failed only on their pending rows, which no longer matched a miss
and have been removed. The open items:

* Antenna, 7 nets (worst 488 against 200, Metal2, at ``port_data[4]/D``). On three, a diode
  stands beside the failing gate and the route joins it on a higher layer than the gate's long
  segment: ``place21211/A`` has its diode 1.4 um away, joined by a 2.4 um Metal3 link, while a
  400 um Metal2 run reaches the gate. The other four have no diode at the failing pin and came
  out of the repair round's own reroute; in the first route, ``fanout26686/A`` failed on a
  Metal4 trunk of 460 um that joins its driver only through a 1 um Metal5 jog.
* Electrical, 8 pins on 2 nets: ``_109268_`` (``a22oi_1``) drives two buffers and four antenna
  diodes, 2.797 ns against 2.507 (the stage's own extraction of the second route read 2.55 ns);
  an SRAM's ``A_DIN[43]`` at 0.687 ns against the macro's 0.595. The stage repaired with a 10%
  margin, against a 10% gap between its extraction and the sign-off's on that net.
* The top-layer limit (ports' bond pads) and the scan group balance stay as before.

The project's own scripts pass on e5: ``scan_shift_sim.py`` (25,719 bits, no error),
``xcheck_sim.py``, ``clock_report.py`` (hold buffers 3.33% of cell area), ``utilization.py``
(52.32%) and ``top_layer_check.py``. ``make views`` passed its check (218 port figures per
corner within 0.10 ps); ``make shift-power``: 50.74 mW, drop 0.248% on VDD and 0.205% on VSS.
``make netlist-sims`` on e5's final netlist with SDF from its sign-off SPEF: scan (inputs 0.0 and
4.0 ns after the pad edge), MBIST (clean, and with an injected fault) and TAP pass at the slow
and fast corners.

Run e6
------

Two changes from e5's findings (6d75406): a second antenna round after each detailed route,
since four of e5's seven nets had no diode at the failing pin and came out of the first round's
reroute; and a 25% margin, not 10%, in the clock step's slew and capacitance repair, since the
sign-off's extraction read e5's worst slew net 10% above the stage's own and the second route
moves nets again. ``make gds`` on a clean checkout of 6d75406 with ``NUM_CORES=12``, in 118
minutes beside e5's sign-off; then the whole sign-off with ``--record`` on the configuration of
the landing commit (``runs/signoff_e6.txt``).

* Synthesis to the global route stage: the same databases as e5 (floorplan, placement and tree
  databases have equal checksums in both runs' logs).
* First detailed route: 146 antenna violations, 246 diodes, 16 nets; the second round put 27
  diodes on them and left 3.
* Clock step: the same core clock, smp_clk and tdo moves as e5; ``repair_design`` with the 25%
  margin found 18 slew and 16 fanout violations and added 46 nets, less the 26 fanout buffers
  taken out again.
* Hold step: 30 endpoints under the margin, 10 hold buffers, delay cells ahead of all 17
  outputs (two on six).
* Second detailed route: no violation; antenna 9 nets after the first round, 2 after the second
  (16 diodes). The report step reads setup +0.25 ns, core clock skew 0.429 ns, smp_clk ports
  0.28 to 0.35 ns after the mean, and two SRAM data inputs over the macro's 0.60 ns slew limit
  (0.80 and 0.63 ns).

Sign-off of run e6 (``--record``, 40 minutes on ten jobs): SIGNOFF OPEN with 26 checks passed
and none failed.

.. list-table::
   :header-rows: 1

   * - item
     - run e5
     - run e6
   * - setup, worst of every mode and corner
     - +0.235 ns
     - +0.239 ns
   * - hold, worst of every mode and corner
     - +0.075 ns
     - +0.042 ns (fast, into an SRAM data input)
   * - smp_clk port skew, slow
     - 0.350 ns
     - 0.357 ns
   * - core clock insertion and skew, slow
     - 3.103 ns, 0.455 ns
     - 3.084 ns, 0.442 ns
   * - electrical
     - 8 slew pins on 2 nets, slow
     - 3 slew pins at the slow corner, 1 at the typical corner
   * - antenna
     - 7 nets
     - 2 nets
   * - power, func; IR drop VDD and VSS
     - 89.09 mW; 0.496%, 0.408%
     - 89.08 mW; 0.496%, 0.408%
   * - DRC, LVS
     - clean
     - clean

* Antenna, 2 nets on Metal2: ``place21211/A`` at 376 (the same net and geometry as in e5, a
  diode 1.4 um away joined by a Metal3 link) and ``hold27679/A`` at 212.5. The second round took
  the second route from 9 nets to 2.
* Electrical: ``A_DIN[22]`` of the second MEL/VLC SRAM at 0.886 ns against 0.595 (0.517 against
  0.476 at the typical corner) and ``A_DIN[59]`` of sample SRAM 3 at 0.698 ns. Each net is driven
  by a ``buf_1`` (``wire30132``, ``wire30154``) that the clock step's ``repair_design`` added with
  the 25% margin; neither is in the global route database that the stage read, and both are in
  its output. The repair sized them on the pin loads alone, since a net that an edit makes has
  no parasitics until it is routed, and the route then gave each 470 to 550 um of wire. The
  net of e5's worst slew pin now passes.
* The project's own scripts pass on e6: ``scan_shift_sim.py`` (25,719 bits, no error),
  ``xcheck_sim.py``, ``clock_report.py`` (hold buffers 3.33% of cell area), ``utilization.py``
  (52.32%), ``top_layer_check.py``. ``make views`` passed its check (218 port figures per corner
  within 0.10 ps); ``make shift-power``: 50.74 mW, drop 0.248% on VDD and 0.205% on VSS.

Not done for want of time: a stage that estimates the new nets' wire before the repair sizes
their drivers (the cause of e6's two slew misses), and diodes placed on the gate's own Metal2
track for the net that keeps its violation through every round.

``make netlist-sims`` on e6's final netlist with SDF from its sign-off SPEF: scan (inputs 0.0 and
4.0 ns after the pad edge), MBIST (clean, and with an injected fault) and TAP pass at the slow
and fast corners.

Run e7
------
Two changes from e6's findings (7a82d36). The clock step's ``repair_design`` runs a second
time after every net has a placement estimate and the routed extraction has been read again:
the unchanged nets take their extracted parasitics back and only the nets that the first pass
made keep an estimate. On e6's database this read the two SRAM data inputs at 0.69 and 0.67 ns
where the pin loads alone gave 0.05, and a second pass there put a ``buf_8`` on the net and took
them to 0.27 ns. The ECO's route also gets a third antenna round. Then 8784bc8: the ECO's route
runs to the router's own end iteration, not the first route's ten, since the first e7 route
held one Metal5 short between ``net26978`` and ``net26993`` (two fanout trees of the global
route stage) from its eighth to its tenth iteration in all four passes; a late iteration takes
seconds.

Synthesis to the first detailed route were not run again: the flow's inputs up to that stage
are those of e6 (6d75406), and e5 and e6 gave those stages equal checksums from two clean
checkouts. The build took e6's databases and ran ``make gds`` with ``NUM_CORES=12`` from the
ECO's extract step (36 minutes), and at 8784bc8 the guide session, route, report, finish and
seal again on the saved edits (36 minutes).

* Clock step: the same clock moves as e6. The first ``repair_design`` pass again added 46 nets,
  less 26 fanout buffers; the second found 10 slew, 16 fanout and 3 capacitance violations,
  inserted 32 buffers in 29 nets and kept 6 of them (``wire*``, ``buf_4`` and ``buf_8``) after
  its 26 fanout buffers came out. With the new nets estimated, nothing but the board-facing pad
  pins was over a limit after it.
* Hold step: 30 endpoints, 10 hold buffers, delay cells ahead of the 17 outputs (23 in all).
* ECO route: no marker at its twelfth iteration; antenna 135 violations, 257 diodes in the
  first round, 9 nets and 17 diodes in the second, 2 nets and 2 diodes in the third, 0 after.
  The report step reads setup +0.24 ns and hold +0.10 ns on its extraction, and no slew or
  capacitance miss but the board-facing pad pins.

Sign-off of run e7 (``--record``, 42 minutes on ten jobs; ``runs/signoff_e7.txt``): SIGNOFF FAIL
with 27 checks passed. Antenna and electrical pass, and their pending rows came out (688ea9d).
Clocks fail on one net: three TCK clock pins at 151.73 ps against 150 at the typical corner, on
``clknet_5_7__leaf_tck_core``, the same pins that read 131.09 ps in e6. That leaf is 1.79 mm long
in both runs: when the clock step moved the tdo register behind a new ``buf_8`` (``eco_clk_1``),
the antenna diode ``ANTENNA_263`` that the global route's repair had put 4 um from that register
stayed on the leaf, 643 um from its other pins, and held the leaf's wire out to it.

.. list-table::
   :header-rows: 1

   * - item
     - run e6
     - run e7
   * - setup, worst of every mode and corner
     - +0.239 ns
     - +0.160 ns (the same path, s4_emb to s5_codeword)
   * - hold, worst of every mode and corner
     - +0.042 ns
     - +0.060 ns (fast, into an SRAM data input)
   * - smp_clk port skew, slow
     - 0.357 ns
     - 0.361 ns
   * - TCK clock-pin slew, typical
     - 131.09 ps
     - 151.73 ps, 3 pins over 150
   * - electrical
     - 3 slew pins at the slow corner, 1 at the typical corner
     - pass
   * - antenna
     - 2 nets
     - pass
   * - DRC, LVS
     - clean
     - clean

The kit's antenna deck in the stricter form of the sign-off's notes, on e7's GDS, with the
commands that ``make antenna-deck`` runs since 982896f, 26 minutes on three threads: 56 markers at 12 places, none in an I/O cell (the
inputs that the sign-off's antenna check leaves out). Two gates are standard cells
(``u_core.u_stream.mel_fifo[0][24]`` and ``_110824_``), where the stricter deck does not count a
diode that only a higher layer joins; the others lie inside three SRAM macros on Metal4 and
above. The sign-off's antenna check passes on all of these nets.

Run e8
------
One change from e7's finding (d911eb4): when the clock step puts a buffer ahead of a clock
sink far from its leaf driver, the antenna diodes that lie nearer that sink than the leaf's
other pins move to the buffer's net with it. In e8's clock step ``ANTENNA_263`` (4 um from the
tdo register, 643 um from the leaf's other pins) moved to ``eco_clk_1_net``. The build took e7's
databases (e6's to the first detailed route, which the change does not touch) and ran
``make gds`` with ``NUM_CORES=12`` from the ECO's extract step, 36 minutes.

* Clock step: the same moves and both repair passes as e7 (46 and 32 buffers inserted, 26 fanout
  buffers out after each).
* Hold step: 30 endpoints, 10 hold buffers, 23 delay cells ahead of the 17 outputs.
* ECO route: one marker from the sixth iteration to the eleventh, none at the twelfth (with
  the first route's end of ten it would have stopped with the marker); antenna 135 violations
  and 260 diodes in the first round, 8 nets and 21 diodes in the second, none after. The
  report step reads setup +0.24 ns and hold +0.09 ns on its extraction, core clock skew 0.455 ns.

Sign-off of run e8 (``--record``, 37 minutes on ten jobs; ``runs/signoff_e8.txt``,
``runs/signoff.csv``): **SIGNOFF OPEN with 28 checks passed and none failed**. The one open item
is the top-layer limit, whose pending row says why the limit misstates the requirements for a
part with a pad ring.

.. list-table::
   :header-rows: 1

   * - item
     - run e6
     - run e8
   * - setup, worst of every mode and corner
     - +0.239 ns
     - +0.233 ns (smp_ready output, func and MBIST, slow); +0.294 ns between registers
   * - hold, worst of every mode and corner
     - +0.042 ns
     - +0.059 ns (fast, into an SRAM data input); output hold +0.083 ns
   * - smp_clk port skew, slow
     - 0.357 ns
     - 0.351 ns
   * - TCK clock-pin slew, typical
     - 131.09 ps
     - 106.84 ps
   * - electrical
     - 3 slew pins at the slow corner, 1 at the typical corner
     - pass
   * - antenna
     - 2 nets
     - pass
   * - power, func; IR drop VDD and VSS
     - 89.08 mW; 0.496%, 0.408%
     - 89.08 mW; 0.495%, 0.408%
   * - DRC, LVS
     - clean
     - clean (LVS 432,089 instances, 71,660 nets, 68 ports)

The project's own scripts pass on e8 (``make own-checks``): ``scan_shift_sim.py`` (8 chains of
604 to 1,018 flops, 25,719 bits, no error), ``xcheck_sim.py``, ``clock_report.py`` (insertion
3.133 ns slow and 1.421 ns fast, skew 0.474 ns and 0.283 ns, hold buffers 3.33% of cell area),
``utilization.py`` (52.32%) and ``top_layer_check.py``. ``make views`` passed its check (218
port figures per corner within 0.10 ps), and ``make port-table RUN_NAME=e8`` wrote the
integration notes' port table from those views. ``make antenna-deck`` on e8's GDS: 76 markers
at 16 places, none in an I/O cell; three are standard cells (``_110824_``, ``hold29308``
and ``u_core.u_stream.mel_fifo[0][24]``) and the others lie inside four SRAM macros. The sign-off's
antenna check passes on all of these nets; the markers were not examined further.
``make shift-power`` on e8: 50.75 mW, drop 0.248% on VDD and 0.205% on VSS. ``make
netlist-sims`` on e8's final netlist with SDF from its sign-off SPEF: scan (inputs 0.0 and 4.0 ns
after the pad edge), MBIST (clean, and with an injected fault that sets exactly the faulty
macro's fail bit) and TAP pass at the slow and fast corners.

Clean rebuild of e8 (run e8c): ``make gds NUM_CORES=12`` on a clean checkout of d2fe1da, from
synthesis to the sealed GDS, in 91 minutes. Floorplan, placement and tree databases and the first
detailed route (``5_4_eco_input.odb``) are byte-identical to those that e8 took from e6's build;
the global route stage's database differs from e6's in 1,830 bytes of object flags that the route
does not read, and the ECO step databases differ by the same bytes and are the same size. The
final database, its DEF and its netlist are byte-identical to e8's (``6_final.odb`` sha1
0e229680...). The sealed GDS differs in byte order and time stamps; read with KLayout, each of its
58 layers has the same number of shapes with the same sum of box coordinates as e8's. The
sign-off was not run on e8c for want of time: its databases are e8's.
