ECO on the sign-off's corner scaling, and runs g2 to g4
=======================================================

Run g1 carried the power grid that meets the kit's wide-line spacing rules (M5.e, TM2.bR;
``runs/r17_wide_spacing_g1.rst``) and failed the sign-off on setup, two SRAM input slews and
one antenna net, none of them in the grid. This record gives the causes, the three changes to
the ECO stage (``flow/scripts/eco_stage.tcl``), and runs g2, g3 and g4, the last of which is
the layout of this checkout.

Causes
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - failure in g1
     - cause
   * - setup -0.045 ns at 3 egress FIFO endpoints (func, MBIST, slow)
     - The sign-off extracts the platform's rules at their nominal capacitance and reads the
       result at the slow corner with every capacitance 1.12 times as large, at the fast corner
       0.88 times (the SPEF header's ``*C_UNIT``). The ECO timed its edits and its report on
       the nominal extraction: its report read the same path at +0.21 ns. On the path a
       ``nor2b_1`` drove 106 fF, and the first route's extraction read at the slow corner's
       scale put it at -0.37 ns.
   * - slews of 0.621 and 0.603 ns at two SRAM data inputs (at most 0.5952)
     - The same scaling, and nets that the second route makes longer than the first: the
       ECO's repair keeps a 25% margin on the first route's extraction.
   * - ``net26005`` over the antenna ratio on Metal2 at ``place26005/A`` (214.65, at most 200)
     - The gate is a ``buf_1`` (0.1807 um2) with about 40 um2 of Metal2 on its node (some
       200 um of minimum-width wire), and no room beside it for a diode. The first route left it at 224.02 after its two antenna rounds,
       and the second route's three rounds left it at 214.65: the ECO's database is the global
       route stage's, so the second route's rounds started again from 140 nets (267 diodes),
       and the diodes that they put in left this gate over the ratio.

Changes
-------

All three are in the ECO stage; no stage before the first detailed route changed.

* 526f3b9: the ECO's extraction is written in the sign-off's two corner copies
  (``5_4_eco_routed_slow.spef``, ``_fast.spef``, capacitance unit 1.12 and 0.88), the clock
  step's repair_design and the hold step read the copy of their corner, and the report step
  reads the slow copy. The clock step then repairs setup at the slow corner by sizing and pin
  swaps only (``repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning
  -skip_buffer_removal``, and ``-skip_size_down`` from d418bc8), so that no net is made that
  the extraction has not seen. The diodes that the first route's antenna rounds put in (``5_4_eco_diodes.txt``) go into
  the ECO's database at their places, under names of their own (``eco_diode_N``).
* d418bc8: the first route's antenna report is read (``5_4_eco_antenna_pins.txt``), and each
  standard cell whose input is over a ratio gets the smallest larger drive of the same cell
  whose gate area brings the first route's ratio to 80% of the limit; a macro pin, or a cell
  with no such drive, is left to the route's diodes and counted. The setup repair no longer
  sizes cells down, so that it cannot undo this.
* 0a096ce: the driver of each SRAM input whose slew on the first route, at the slow corner's
  scale, is above half the macros' limit (0.2976 ns) gets the next larger drive of its cell,
  until the slew is under that or there is none.

Runs
----

Each run is ``make gds`` in a clean clone of its commit, with the stages up to the first
detailed route, and the first route's databases that the ECO reads (``5_4_eco_input.odb``,
``5_4_eco_grt.odb``), copied from run g1's build: the flow's inputs up to there are those of
bc78984, from which g1 was built in full (``git diff bc78984 0a096ce`` touches only
``flow/scripts/eco_stage.tcl`` among the flow's files). A flow from a clean checkout of 0a096ce
was not run.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - run
     - commit
     - result
   * - g2
     - 526f3b9
     - ECO and second route with 11 threads beside a ``.ci/run``, 61 minutes to the sealed
       GDS (the route 50 minutes). The clock step's setup repair sized one cell and took the
       worst slow-corner setup of the first route from -0.37 to +0.13 ns. Second route: 62
       nets in its first antenna round (g1: 140), then one, ``net26005`` at
       ``place26005/A``, through all three rounds. The ECO's report on
       the scaled extraction read setup +0.03 ns, hold +0.23 ns, and
       ``u_core.u_sbuf.g_sram[3].u_sram.u_macro/A_DIN[49]`` at 0.71 ns. The sign-off
       (``-j 10 --record``) was stopped after 12 of its checks to free the machine for g4;
       by then slack had passed (78 of 78 items), and antenna (``net26005``, 213.26) and
       electrical (``A_DIN[49]`` at 0.7094 ns in every mode at the slow corner, driven by a
       ``buf_1`` 300 um away, which the first route had held inside the 25% margin) had
       failed.
   * - g3
     - d418bc8
     - Started with 5 threads beside g2's sign-off; its ECO sized ``place26005`` from
       ``buf_1`` to ``buf_4``. Stopped in its second route, after the first antenna round, once
       g4, which holds the same change, had finished. No figure of g3 is used.
   * - g4
     - 0a096ce
     - ECO and second route with 10 threads, 52 minutes to the sealed GDS (the route
       40.5 minutes). See below.

Run g4
------

ECO stage (``5_4_eco_*.log``): 738 diodes listed from the first route, of which 313 went back
in; one gate sized for the antenna ratio (``place26005``, ``buf_1`` to ``buf_4``, gate area
0.3146 um2 for 0.1807), and two over-ratio pins left to the route (an SRAM address input and a
``nor4_1`` with no larger drive that meets the ratio); setup repair from -0.37 to +0.13 ns by
one sized cell; 95 drivers of SRAM inputs sized up, and 10 inputs above 0.2976 ns left without
a larger driver (the row store's ``A_BIST_ADDR`` and ``B_BIST_ADDR`` bits 0, 2, 5, 6, 7, which
share their drivers); 22 hold buffers, and 25 delay cells ahead of output pads. Second route:
66 nets in its first antenna round (114 diodes), 2 in its second, none after; 0 markers. The
ECO's report on the scaled extraction of the second route: setup +0.09 ns, hold +0.28 ns, no
slew over a limit but the output pads' (which ``[[timing.macro_pin]]`` covers), no antenna
violation.

The sign-off, ``signoff run signoff/hte_chip.toml -j 12 --record`` in g4's clone, took
39 minutes and ends in **SIGNOFF OPEN** with 27 checks passed and none failed
(``runs/signoff_g4.txt``). The one open item is the top-layer limit, as in ``signoff/pending``.
The sign-off ran in a clone outside the project's shared folder, so its lock check had nothing
to compare and reads N/A; ``signoff run --only lock`` in the project's own checkout passed (2 of
2).

::

    slack setup/func/slow_1p08V_125C 0.14279 ns (at least 0), smp_data[5] to u_core.u_ingest.port_data[5]$_DFF_P_/D
    slack hold/func/fast_1p32V_m40C 0.080118 ns (at least 0), u_core.u_ingest.wr_data[43]$_DFF_P_/Q to u_core.u_sbuf.g_sram[3].u_sram.u_macro/A_DIN[43]
    slack output_hold/func/fast_1p32V_m40C 0.10031 ns (at least 0), u_core.u_egress.out_data[14]$_DFFE_PN0P_/Q to out_data[14]
    electrical slew/func/fast_1p32V_m40C 0 pins over; worst u_core.u_sbuf.g_sram[0].u_sram.u_macro/A_DIN[61] 0.2004 ns (at most 0.38)
    antenna nets 0 nets break an antenna rule
    clocks port_skew/func/slow_1p08V_125C/smp_clk 0.34152 ns (at most 0.5), 0 of 50 port registers over
    clocks slew/func/typ_1p20V_25C 122.92 ps (at most 150), u_core.u_tap.dr_shift[36]$_DFFE_PN0P_/CLK; 0 of 7126 pins over
    ir drop/VDD 0.51683 % (at most 1.6), 6.2 mV
    ir drop/VSS 0.44092 % (at most 1.6), 5.29 mV
    lvs top/hte_chip compared 430927 instances, 71968 nets and 68 ports
    SIGNOFF OPEN hte_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

(Lines taken from the sign-off's ``report.json`` items.) At the slow corner no pin is over a
slew limit in any mode, where g1 had two and g2 one.

.. list-table::
   :header-rows: 1

   * - figure
     - g1
     - g4 (release 1.4)
   * - setup, worst (slow)
     - -0.045 ns at 3 endpoints of the egress FIFO (func, MBIST)
     - +0.143 ns, ``smp_data[5]`` input (func, MBIST); +0.207 ns in shift
   * - output setup (slow), hold, output hold (fast)
     - +0.226, +0.072, +0.080 ns
     - +0.211, +0.080, +0.100 ns
   * - smp_clk port skew (slow)
     - 0.362 ns
     - 0.342 ns
   * - clock-pin slew, worst (typical)
     - 108.23 ps
     - 122.92 ps (TCK)
   * - slew pins over (slow)
     - 2 (SRAM data inputs)
     - 0
   * - antenna nets over
     - 1
     - 0
   * - func power, drop VDD and VSS
     - 110.21 mW, 0.5175%, 0.4411%
     - 110.22 mW, 0.5168%, 0.4409%
   * - shift power, drop VDD and VSS
     - 51.17 mW, 0.253%, 0.197%
     - 51.20 mW, 0.2524%, 0.1972%
   * - clock insertion and skew (slow; fast)
     - 2.873 and 0.435 ns; 1.286 and 0.230 ns
     - 2.890 and 0.439 ns; 1.296 and 0.224 ns
   * - hold buffers
     - 3.12% of cell area
     - 3.14% (2,071 cells)
   * - LVS
     - 431,236 instances, 71,928 nets
     - 430,927 instances, 71,968 nets
   * - wide-line spacing rules (own deck, and make wide-spacing)
     - 0
     - 0
   * - coverage, mutants
     - 99.42% lines, 99.29% branches; 29 of 30, 20 of 20
     - 99.42% lines, 99.29% branches; 29 of 30, 20 of 20

Also run on g4's database: ``make own-checks`` with the sign-off's SPEF (scan shift through all
eight chains, 25,716 bits and no error; four-state simulation, no unknown sample on a control
output; clock report as above; utilization 52.36%; top layer, no signal wire or via above
Metal5; wide spacing, 0 markers), ``make -j3 netlist-sims`` with SDF from g4's sign-off SPEF
(scan, with inputs 0.0 and 4.0 ns after the edge, TAP, and MBIST clean and with a fault
injected in SRAM 5, which fail bit 5 alone flags, all pass at the slow and fast corners), ``make views RUN_NAME=g4`` (``scripts/check_views.py`` passed: 218 port figures per
corner, largest difference 0.10 ps, the GDS and LEF with one top cell and 68 pins), ``make
port-table RUN_NAME=g4``, ``make pad-map`` (within ``make views``; only the run name in
``doc/pad_map.rst`` changed), ``make pictures``, ``make ir-maps`` (``runs/img/g4_ir_vdd.png``,
``runs/img/g4_ir_vss.png``), ``make shift-power`` (51.20 mW, drop 0.2524% VDD and 0.1972% VSS) and ``make antenna-deck``
(24 markers, none in an I/O cell or on a standard cell: two places each inside
``u_core.u_sbuf.g_sram[0]`` near (611, 1820), ``u_core.u_stream.g_magsgn[0]`` near (1886, 832)
and ``u_core.u_stream.g_magsgn[1]`` near (2053, 833), on Metal4 to TopMetal2, not examined
further; g1's 12 markers at ``place26005`` are gone).

Not run on g4: ``signoff run --release``, which runs only on SIGNOFF PASS; the kit's extra DRC
rules, left out as at a release of over 10,000 cells; a ``make gds`` from a clean checkout of
0a096ce (see Runs).
