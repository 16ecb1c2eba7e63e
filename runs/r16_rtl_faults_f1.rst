RTL faults of release 1.2 and run f1
====================================

Release 1.2 (run e8) had five faults in its RTL, and its func power was measured over a window
wider than the sustained run. This record gives the fixes, the tests that show each fault, and
run f1, the one layout and sign-off of the fixed RTL.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Fix and test
   * - lone last quad of the initial line pair (474ced6)
     - With W mod 4 = 2 the missing second quad can get context 7, whose codeword for rho 0 is
       0x12. Stage 5 cleared its length but not its codeword, and stage 6 ORed the codeword
       over quad 0's U-VLC bits (byte 5 of the 18x2 block read 0x91 for 0x01).
     - Codeword cleared with its length. Bench run ``lone_quad`` (45 blocks, inside the shapes
       run): 9 errors before, none after.
   * - ``rst_n`` inside an SPI frame (9149ef5)
     - The pin synchronizer resets to 0, which reads as selected, and the slave counted every
       rising SCLK while it read selected, so the rest of a frame cut by ``rst_n`` was taken as
       a new frame.
     - Frames are taken only after ``spi_cs_n`` has been seen high since reset. Bench run
       ``spi_reset`` (inside the resets run): SCRATCH read 0x5a5a and 0xbeef before, 0x0000
       after.
   * - ``gate_en`` with two or more lanes (3bd069e)
     - Lanes 1 and up took sweep 3's pairs with their clock enables at 0, so a ``gate_en`` write
       froze them in the drain and their stale ``done`` was taken in the next block's sweep 1.
     - ``lane_valid`` per lane, and no pair to lanes 1 and up in sweep 3. Bench run
       ``gate_lanes`` (inside the budgets run) and ``tests/test_lanes.py`` at LANES = 2 and 3:
       plane 1 with L over the budget before, plane 2 after. LANES = 1 logic unchanged
       (equivalence at LANES = 1).
   * - stale beat after a FIFO clear (5f54101)
     - The core side cleared its pointer on the edge that raised the clear request, so a port
       side whose request synchronizer took the change one edge late saw a non-empty FIFO outside
       its clear.
     - The core side clears its pointer once the acknowledge is back, and the port side holds its
       clear until it reads the pointer as 0. ``tests/unit/egress_tb.sv`` forces the late first
       stage: 80 of 96 trials failed before, none after. ``ingest_tb.sv`` guards the ingest.
   * - ``test_mode`` and ``extest`` decoded from ``ir`` (fd6c88f, b5011fa)
     - A combinational decode of four flip-flops passes through other codes while they change,
       so ``extest`` could pulse on IDCODE to SAMPLE and ``test_mode`` on MBIST to SAMPLE.
     - Each is a flip-flop loaded with the instruction. ``tests/unit/tap_tb.sv`` changes the
       ``ir`` bits one at a time in every order: 272 errors before, none after.

The crossing entries changed with the last two fixes. The FIFO pointers' reason now states what
holds at a clear. The entry for ``u_core.u_tap.ir*`` went, and the first sign-off of f1 showed
that none is needed for the two new flip-flops: every mode holds them at their kept buffers, and
the entry failed with "matches no crossing that an earlier entry has not taken". It is a comment
in the configuration now.

Bench limit
~~~~~~~~~~~

The sign-off's bench takes at most 12 runs, and the three new runs made 15 ("15 runs (at most
12)"). They run inside shapes, budgets and resets, and each can still be run alone (9750683).

Mutants
~~~~~~~

The new RTL drew one surviving mutant, ``rtl/hte_sync.sv:13: u_core.u_ingest.u_sync_stall.stage_1
is never reset``. No input shows it: the core domain leaves reset on the third rising core_clk
edge after ``rst_n`` rises, and on each of those edges ``stage_1`` samples the stall count, which
the port domain's reset holds at 0. It stands as a listed weakness of the bench. The mutants
check passes with 29 of 30 (96.7%, 86.7% by the bench alone).

Power window
------------

The func power of release 1.2 (89.08 mW) was computed from activity between 1 and 178,623 ns
of the workload run, which holds the reset, the first block's ingest with nothing to code or
send, the drain and about 20 us of idle SPI reads. The window now runs from the first output beat
to the last input beat (36,088 to 123,058 ns, 6f15f62), in which the ingest, the coder and the
egress are all busy. On run f1 this gives 110.30 mW against 89.08 mW for e8's window, and a drop
of 0.523% on VDD and 0.460% on VSS, within the 1.6% that the sign-off holds at the workload power.

Clock range
-----------

For the interface reference's clock ranges the bench ran on the fixed RTL with ``smp_clk`` at
100 MHz and ``+period_ns`` set (Verilator, the sign-off's bench files):

.. list-table::
   :header-rows: 1

   * - core_clk period (ns)
     - runs
     - result
   * - 8.474, 8.6, 8.8, 9.0, 9.5
     - workload
     - pass, 0 stall cycles
   * - 10.0
     - workload
     - pass, 13 stall cycles
   * - 11.0
     - workload, shapes, budgets, resets, spi_reset
     - pass, 1,243 stall cycles in workload and budgets

A run with ``smp_clk`` at 12.5 ns failed in the bench itself: the source takes ``smp_ready``
from a sample at most 5 ns old, which assumes the 10 ns period, so it counted taken beats as
stalls and lost step with the part. Other ``smp_clk`` frequencies were therefore not run.

Run f1
------

``make gds NUM_CORES=12`` from a clean clone of fd6c88f (89 minutes; the flow inputs are those
of every later commit of this issue), then ``signoff run signoff/hte_chip.toml -j 10 --record``
(31 minutes). It ends in SIGNOFF OPEN with 28 checks passed and none failed; the top-layer
limit is the one open item (``runs/signoff_f1.txt``).

::

    setup/func/slow_1p08V_125C 0.010444 ns (at least 0), smp_data[5] to u_core.u_ingest.port_data[5]$_DFF_P_/D
    hold/func/fast_1p32V_m40C 0.061017 ns (at least 0), u_core.u_ingest.wr_data[23]$_DFF_P_/Q to u_core.u_sbuf.g_sram[2].u_sram.u_macro/A_DIN[23]
    port_skew/func/slow_1p08V_125C/smp_clk 0.35161 ns (at most 0.5), u_core.u_egress.out_data[15]$_DFFE_PN0P_/CLK at 2.366, mean 2.014; 0 of 50 port registers over
    slew/func/typ_1p20V_25C 135.22 ps (at most 150), u_core.u_tap.tdo$_DFF_PN0_/CLK; 0 of 7126 pins over
    drop/VDD 0.52333 % (at most 1.6), 6.28 mV at clkbuf_6_4__f_u_core.u_clkrst.u_gate_2.gclk_regs (1182, 793.292)
    top/hte_chip compared 431123 instances, 71893 nets and 68 ports

.. list-table::
   :header-rows: 1

   * - figure
     - e8 (release 1.2)
     - f1 (release 1.3)
   * - setup, worst (slow)
     - +0.233 ns, smp_ready output
     - +0.010 ns, smp_data[5] input; +0.220 ns at the smp_ready output
   * - hold, worst (fast)
     - +0.059 ns
     - +0.061 ns
   * - output hold (fast)
     - +0.083 ns
     - +0.102 ns
   * - smp_clk port skew (slow)
     - 0.351 ns
     - 0.352 ns
   * - TCK clock-pin slew (typical)
     - 106.84 ps
     - 135.22 ps
   * - core clock insertion, skew (slow; fast)
     - 3.133, 0.474 ns; 1.421, 0.283 ns
     - 2.846, 0.390 ns; 1.272, 0.193 ns
   * - hold buffers
     - 3.33% of cell area
     - 3.20%
   * - cell area
     - 1,071,712 um2
     - 1,077,149 um2
   * - func power, drop VDD and VSS
     - 89.08 mW (window 1 to 178,623 ns), 0.495%, 0.408%
     - 110.30 mW (window 36,088 to 123,058 ns), 0.523%, 0.460%
   * - shift power, drop VDD and VSS
     - 50.75 mW, 0.248%, 0.205%
     - 51.20 mW, 0.249%, 0.202%
   * - LVS
     - 432,089 instances, 71,660 nets
     - 431,123 instances, 71,893 nets
   * - antenna deck (stricter form)
     - 76 markers, none in an I/O cell
     - 8 markers at one ``o21ai_1`` gate, none in an I/O cell
   * - scan chains
     - 6,985 flip-flops
     - 6,988 flip-flops (two clear holds and the SPI's deselect flag)

The worst setup path moved to the sample port's input register. It is the input pad, eight
hold delay cells (``dlygate4sd3_1``) and a ``buf_1`` into ``port_data[5]``: the input may change
0.0 ns after the edge and the register's clock arrives 2.14 ns after the pad edge, so hold at
the fast corner needs the delay cells, and at the slow corner they leave 0.010 ns of setup
(data at 11.454 ns against 11.465 required). The ECO stage's own report on the flow's
extraction read +0.02 ns. It was not examined further.

Also run on f1's database: ``make own-checks`` (scan shift through all eight chains, four-state
simulation, clock report, utilization 52.36%, top layer), ``make views RUN_NAME=f1`` (check
passed, 218 figures per corner within 0.10 ps), ``make port-table``, ``make pad-map``,
``make pictures``, ``make ir-maps``, ``make antenna-deck``, ``make shift-power`` and
``make netlist-sims`` (scan with inputs 0.0 and 4.0 ns after the edge, TAP, and MBIST clean and
with an injected fault in the second MagSgn SRAM, all passing at the slow and fast corners with SDF
from f1's sign-off SPEF).

Not run: ``signoff run --release``, which runs only on SIGNOFF PASS; the kit's extra DRC rules,
left out as at a release of over 10,000 cells. The 8 markers of the stricter antenna deck, on a
standard-cell gate that the sign-off's antenna check passes, were not examined further.
