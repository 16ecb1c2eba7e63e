Wide-line spacing in the power grid and run g1
==============================================

The kit's rules M5.e and TM2.bR ask for more space beside a wide line than the layer's minimum.
The power grid of release 1.3 (run f1) broke both, and the sign-off's DRC did not show it. This
record gives the cause, the change to the grid, the project's own deck for these rules, and run
g1, the layout and sign-off of the new grid.

Cause
-----

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - rule
     - where
     - cause
   * - M5.e: 0.24 um beside a line wider than 0.39 um, over a run of more than 1.0 um
     - 727 pairs, along each core Metal5 strap, such as (439.60, 1349.05)
     - The 2.0 um straps were centred 51.4 um (13.6 rows) from the core's lower edge, at a
       pitch of 75.6 um (20 rows). Each Metal1 rail under a TopMetal1 strap of its net carries a
       via stack up to TopMetal1, whose Metal5 landing is 0.62 um tall on the rail's centre
       line, and the next rail's landing stood 0.21 um from the strap.
   * - TM2.bR: 5.0 um beside a line wider than 5.0 um, over a run of more than 50 um
     - 2 pairs, the core ring's bars at the bottom and top, (1322.40, 336.54) and
       (1322.40, 2309.46)
     - The ring's two TopMetal2 bars, 10 um wide, ran the core's length 2.0 um apart.

The kit's deck writes both rules as a separation between the layer and the layer's wide part.
With the KLayout here that form marks a narrow line beside a wide one but no pair of two wide
shapes: a 2.0 um landing 0.21 um from a strap, or two ring bars, gives no marker. The sign-off's
DRC runs the kit's deck, so it passed run f1.

Change
------

``flow/scripts/power_grid.tcl`` (de9a038):

* Ring: ``-spacings 5.0`` for 2.0. The ring's outer edge is 29 um from the core, inside the
  30 um that the floorplan leaves between core and pads; the I/O cells' TopMetal2 supply rails
  start 8.5 um inside the pads' core-side edge.
* Core Metal5 straps: pitch 20 rows and offset 13.5 rows (51.03 um), so that each strap lies
  midway between two rails with 0.58 um to the landing on each side.

pdngen's warnings are those of the old grid (six PDN-0110, at strap fragments beside the MagSgn
macros).

Check
-----

``signoff/rules/wide_spacing.drc`` writes M1.e, M1.f, M2.e to M5.f and TM2.bR on edges, with
the kit's values read from its rule file. The sign-off runs it among the project's own decks
(items ``own/wide_spacing/RULE``); ``scripts/wide_spacing.py`` runs it on any GDS, and
``make floorplan-spacing``, part of ``make test``, runs it on the floorplan's grid written to
GDS with the LEF views. ``tests/test_wide_spacing.py`` shows it failing on a strap 0.21 um from
a landing, a wide and a narrow wire, ring bars 2.0 um apart and a Metal1 rail, passing at the
rule's space, on a run of 1.0 um and on two narrow wires, and stopping on a missing layer, top
cell, GDS or rule file.

.. list-table::
   :header-rows: 1

   * - layout
     - M5.e
     - TM2.bR
     - other rules of the deck
   * - grid of 487535c on the floorplan of g1 (openroad, pdngen), written to GDS
     - 727, the first at (439.60, 1349.05)
     - 2, at (1322.40, 336.54) and (1322.40, 2309.46)
     - 0
   * - grid of de9a038, floorplan of g1 (``make floorplan-spacing``)
     - 0
     - 0
     - 0
   * - sealed GDS of run g1 (``make wide-spacing``, and the sign-off's own deck)
     - 0
     - 0
     - 0

On a small layout, the kit's form of the rules marks a 0.2 um wire 0.22 um beside a 1.0 um one,
and marks neither a 2.0 um landing 0.21 um from a 2.0 um strap nor two 10 um TopMetal2 bars
2.0 um apart; this deck marks all three.

Run g1
------

``make gds NUM_CORES=12`` from a clean clone of bc78984, whose flow inputs are those of every
later commit of this change, then ``signoff run signoff/hte_chip.toml -j 10 --record`` in that
clone on the configuration of f5267b8. The flow took 3 h 30 min, with a ``.ci/run`` of
f5267b8 sharing the machine for 68 minutes of it; its first detailed route needed 43 minutes.
The sign-off took 71 minutes, with the antenna deck, the netlist simulations and the own checks
beside it. The sign-off ran in
a clone outside the project's shared folder, so its lock check had nothing to compare and
reads N/A; ``signoff run --only lock`` in the project's own checkout passed (2 of 2).

Global route: no overflow, in the stage and in the guide session. Detailed route: no router
marker after the first route and after the ECO's route. The ECO stage's own report on the
flow's extraction read +0.09 ns of setup and +0.21 ns of hold.

The sign-off ends in SIGNOFF FAIL (``runs/signoff_g1.txt``):

::

    setup/func/slow_1p08V_125C -0.045259 ns (at least 0), u_core.u_egress.u_fifo.wr_bin[3]$_DFFE_PN0P_/Q to u_core.u_egress.u_fifo.memory[0][15]$_DFFE_PP_/D; 3 of 15488 endpoints miss, by 0.05242 ns in all
    slew/func/slow_1p08V_125C 2 pins over; worst u_core.u_sbuf.g_sram[2].u_sram.u_macro/A_DIN[3] 0.6211 ns (at most 0.5952), u_core.u_stream.g_melvlc[1].u_sram.u_macro/A_DIN[11] 0.6028 ns (at most 0.5952)
    nets 1 nets break an antenna rule: net26005 on Metal2 at place26005/A (ratio 214.65, at most 200.00)
    hold/shift/fast_1p32V_m40C 0.072019 ns (at least 0), u_core.u_ingest.wr_data[38]$_DFF_P_/Q to u_core.u_sbuf.g_sram[2].u_sram.u_macro/A_DIN[38]
    output_hold/func/fast_1p32V_m40C 0.080068 ns (at least 0), u_core.u_egress.out_data[8]$_DFFE_PN0P_/Q to out_data[8]
    port_skew/func/slow_1p08V_125C/smp_clk 0.36202 ns (at most 0.5), u_core.u_egress.out_data[15]$_DFFE_PN0P_/CLK at 2.381, mean 2.019; 0 of 50 port registers over
    drop/VDD 0.5175 % (at most 1.6), 6.21 mV at wire27573 (937.397, 809.372)
    top/hte_chip compared 431236 instances, 71928 nets and 68 ports
    SIGNOFF FAIL hte_chip (not signed off): 24 passed; failed: antenna, slack, electrical; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Three checks fail:

* slack: setup misses by 0.045 ns at 3 of 15,488 endpoints in func and MBIST at the slow
  corner, 0.052 ns in all, from ``u_core.u_egress.u_fifo.wr_bin[3]`` into the egress FIFO's
  ``memory[0][15]``. On the path a ``nor2b_1`` (``_199283_``) drives 106 fF with a 1.37 ns
  slew and 1.34 ns of delay.
* electrical: two SRAM data pins are over the slow corner's slew limit of 0.595 ns in every
  mode, ``u_core.u_sbuf.g_sram[2].u_sram.u_macro/A_DIN[3]`` (0.621 ns) and
  ``u_core.u_stream.g_melvlc[1].u_sram.u_macro/A_DIN[11]`` (0.603 ns).
* antenna: ``net26005`` is over the ratio on Metal2 at the input of ``place26005`` (a
  ``buf_1``), 214.65 against 200. The ECO's route ran its three antenna rounds: the first
  inserted 9 diodes, the second 1, and the third check still found this net. Four diodes on
  the net stand within 31 um of the gate; which node of the net each of them joins was not
  examined.

None of the three lies in the power grid. Run f1, whose flow differed from g1's only in the
grid, met all three. In g1 the routes differ, and the ECO stage's report on the flow's own
extraction read +0.09 ns of setup where the sign-off reads -0.045 ns. None of the three was
repaired in this change. The top-layer limit stays open as in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - f1 (release 1.3)
     - g1
   * - setup, worst (slow)
     - +0.010 ns, smp_data[5] input
     - -0.045 ns at 3 endpoints of the egress FIFO (func, MBIST); +0.204 ns in shift
   * - output setup (slow), hold, output hold (fast)
     - +0.220, +0.061, +0.102 ns
     - +0.226, +0.072, +0.080 ns
   * - smp_clk port skew (slow)
     - 0.352 ns
     - 0.362 ns
   * - clock-pin slew, worst (typical)
     - 135.22 ps (TCK)
     - 108.23 ps (core_clk)
   * - slew pins over (slow)
     - 0
     - 2 (SRAM data inputs)
   * - antenna nets over
     - 0
     - 1
   * - func power, drop VDD and VSS
     - 110.30 mW, 0.523%, 0.460%
     - 110.21 mW, 0.5175%, 0.4411%
   * - shift power, drop VDD and VSS
     - 51.20 mW, 0.249%, 0.202%
     - 51.17 mW, 0.253%, 0.197%
   * - LVS
     - 431,123 instances, 71,893 nets
     - 431,236 instances, 71,928 nets
   * - wide-line spacing rules (own deck)
     - M5.e 727, TM2.bR 2 (the deck on f1's grid, rebuilt by pdngen over g1's floorplan)
     - 0
   * - coverage, mutants
     - 99.4% lines, 99.3% branches; 29 of 30, 20 of 20
     - 99.42% lines, 99.29% branches; 29 of 30, 20 of 20

Also run on g1's database: ``make wide-spacing`` (0 markers on the sealed GDS),
``make pictures``, ``make pad-map`` (only the run name in ``doc/pad_map.rst`` changed),
``make own-checks`` (scan shift through all eight chains, 25,716 bits and no error;
four-state simulation; clock report, insertion 2.873 ns and skew 0.435 ns at the slow corner,
1.286 and 0.230 ns at the fast one, hold buffers 3.12% of cell area; utilization 52.36%; top
layer, no signal wire or via above Metal5; wide spacing), ``make ir-maps``
(``runs/img/g1_ir_vdd.png``, ``runs/img/g1_ir_vss.png``), ``make shift-power`` (51.17 mW, drop
0.253% VDD and 0.197% VSS), ``make antenna-deck`` (28 markers, none in an I/O cell: 12 at
``place26005``, the gate that the sign-off fails, and 16 at two SRAM pins, near (615, 1481) on
``u_core.u_sbuf.g_sram[0]`` and near (2036, 828) on ``u_core.u_stream.g_magsgn[1]``, whose nets
the sign-off passes; those were not examined further) and ``make -j4 netlist-sims`` with SDF
from g1's sign-off SPEF: scan (inputs 0.0 and 4.0 ns after the edge), TAP, and MBIST clean
and with an injected fault, all passing at the slow and fast corners.

Not run on g1: ``make views`` and ``make port-table``, since g1 is not a release (the view set
and the integration notes' port table stay those of release 1.3, run f1); ``signoff run
--release``, which runs only on SIGNOFF PASS; the kit's extra DRC rules, left out as at a release
of over 10,000 cells. The failing setup paths, slew pins and antenna net were read in the
sign-off's reports and not repaired.
