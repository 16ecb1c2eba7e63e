hte_chip design review
======================

The architecture was reviewed before design work began, by readers who had only the requirements and the architecture. Each finding was shown with a concrete failing case and led to a change of the architecture. The architecture changes made afterwards were reviewed the same way. They gave findings D10 and D11, the changes after the first synthesis and placement gave D12 to D17, the first sign-off gave D18, and the top-level bench gave D19. The last column names the testbench run (``+test=NAME``), test or check that shows each fix.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The height was fixed at 4,096 / W. A 64x28 block at the foot of a 540-row subband is sent as 896 beats, the ingest waits for 2,048 and takes the next header as samples, and every later block is misframed. Widths of 60 or 48 could not be sent at all.
     - serious
     - The header carries W and H. A block is clipped from a nominal block of at most 4,096 samples, the sweeps cover ``ceil(W/4) x ceil(H/2)`` quad pairs, samples beyond W and H are insignificant, and a header outside the rule is rejected.
     - run ``shapes`` (64x28, 60x34, 1024x3, 16x1, 17x30, a rejected header with W = 8), ``tests/test_model.py`` (segments decoded by independent decoders)
   * - D2
     - A 64x64 block whose quads each hold one sample of magnitude 24 at the base plane, budget 3,000 bytes. MEL and VLC need at least 1,260 bytes, more than a 1,024-byte half, while the segment is about 2,830 bytes. The finest fitting candidate would be refused or MEL and VLC would overwrite each other.
     - serious
     - The two 256x32 SRAMs form one 2,048-byte MEL/VLC buffer filled from both ends, and the merged bytes are copied behind the MagSgn bytes. Lanes report the MagSgn and MEL/VLC lengths apart, and a candidate whose MEL/VLC part exceeds 2,048 bytes is not selected.
     - run ``budgets`` (the block above must code at the base plane, a block whose MEL/VLC part exceeds 2,048 bytes at the finer candidates), run ``workload``
   * - D3
     - Budget 5,000 bytes with dense blocks. The egress needs 2,502 beats (25.0 us) per 20.49 us block, the backlog grows by 4.5 us a block, and ``smp_ready`` stalls.
     - serious at the largest budgets
     - The selection caps every segment at ``min(budget, 4094)`` bytes, which fits the egress into the block time.
     - run ``budgets`` (three dense 64x64 blocks at budget field 1023, which must report ``FIGURE ingest_stall_cycles 0``), run ``workload``
   * - D4
     - From the falling edge of TCK the 40% TDO budget leaves 3.5 ns, while the tck input pad, a flip-flop and the 16 mA output pad into 5 pF take 4.5 to 4.9 ns with OCV.
     - serious
     - TDO is loaded on rising TCK with the bit that IEEE 1149.1 presents after the following falling edge. The specification states this departure and the output hold time after rising TCK.
     - run ``tap`` (TDO sampled on rising TCK for every instruction), sign-off tdo output budget in every mode
   * - D5
     - After reset the sample buffer is idle, so gate 2 closes. The FIFO's read side and its pointer synchronizers stop, the first header is never seen, and the enable flip-flops behind gate 2 cannot reopen it. Gate 3 closing loses SPI writes.
     - serious
     - In func mode only gates 0 and 1 (the lanes) close. Gates 2 and 3 stay open, and idle SRAMs are held by ``MEN``.
     - run ``idle_spi`` (long idle period before the first block, SPI accesses while idle)
   * - D6
     - With LANES = 1 and lanes assigned to groups by ``k mod 2``, group 1 has no flip-flops, two chains are empty and ``shift_clk1`` drives nothing.
     - serious (LANES = 1 was chosen)
     - Groups are floorplan regions with flip-flop counts within 15%, and at any LANES value the lanes are split between groups 0 and 1 by pipeline stage. The RTL puts the front of lane k on group ``k mod 2`` and moves the streams of the last lane to the other group when LANES is odd, so at LANES = 1 the lane front is group 0 and the lane streams group 1.
     - ``scripts/check_floorplan.py`` in CI (chains and lengths per group), ``scripts/scan_shift_sim.py`` (shift through all eight chains)
   * - D7
     - The SRAM supply pins are Metal4 stripes. On the quarter-turned west and east bands they run east-west, parallel to the horizontal Metal5 straps, so no via joins them and eight of ten macros float.
     - serious
     - The macro grid is chosen by orientation. Rotated macros get vertical TopMetal1 straps with stacked vias from Metal4, and the unrotated row stores keep Metal5 straps.
     - CI unconnected-supply check after placement, sign-off macro and power grid checks
   * - D8
     - Strip, west pair (191.34 + 80 + 191.34 um), row store (702.83 um) and east pair with 20 um halos on each side add to 1,868 um against a 1,860 um core, and the architecture did not say that the east band is rotated.
     - minor
     - The east band is rotated like the west. The core side comes from 52% utilization, and if the row does not fit, the floorplan changes (narrower channels, row stores turned) and the utilization does not. The pad ring has 215 um of filler per edge for a larger core.
     - ``scripts/check_floorplan.py`` in CI (utilization, halos, pin sides, macro orientation), sign-off placement and macro checks
   * - D9
     - The output pads' ``max_capacitance`` is 0.66 pF (4 mA), 2.10 pF (16 mA) and 2.63 pF (30 mA), and the 16 mA pad's transition at 5 pF is 2.08 ns against the library's 1.2 ns, so all 19 outputs fail the electrical check. A 4 mA pad would also break ``smp_ready`` (6.1 ns against 5.2 ns).
     - minor
     - Outputs use the 16 mA pad, and the pads' outside pins are listed as macro pins held to the pads' tables (1 to 15 pF).
     - sign-off electrical and constraint checks
   * - D10
     - A 64x64 block with about 1,600 bytes of MEL/VLC is followed by short 16x16 blocks. Sweep 3 of the first short block starts while the long block's MEL/VLC bytes are still being copied and overwrites bytes not yet copied.
     - serious
     - Sweep 3 is held until the previous block's copy has finished, in addition to waiting for a free MagSgn half.
     - run ``short_after_long``
   * - D11
     - The shift phase counter had no defined start. After a capture cycle, or when ``scan_en`` first rises, any group could shift first, so the tester could not know which pad cycle shifts which chain.
     - serious
     - The phase counter is held at 0 while ``scan_en`` is low, so the first pad cycle with ``scan_en`` high always shifts group 0.
     - run ``scan_phase``, unit test ``tests/unit/clkrst_tb.sv`` (shift, capture, shift again)
   * - D12
     - The first synthesis counted 51,660, 77,522 and 103,890 logic cells at one, two and three lanes. The size parameter is set to the accepted value nearest 30,000 cells, which is one lane. A dense 64x64 block (every magnitude 255 at the base plane) with a 3,600-byte budget then gets an empty frame, where four candidates would have reached base + 3.
     - serious
     - None in the architecture: the specification accepts one to three lanes, and two lanes would also break the 60,000-cell ceiling. The part sizes base and base + 1 and has nine SRAMs. The encoder's loss of the two coarser candidates is stated in the specification, and the lane's cost (the one-cycle MagSgn stuffer and the two CxtVLC tables) is the place to cut before a second lane returns.
     - ``runs/r01_lanes_count.rst``, run ``budgets`` (empty frame)
   * - D13
     - The single lane is split by stage between scan groups 0 and 1 (front on 0, stream packers on 1), because the lane gates close in func mode and the other units cannot join those groups. Groups hold 1,195, 2,034, 1,874 and 1,752 scan flops, so group 0 is 41% below the largest and the longest chain is 1,017 flops.
     - minor
     - None yet: the imbalance is stated in the specification with its test time. Moving ungated units under the lane gates needs the lane gates to sit below the group gates.
     - ``reports/scan_chains.rpt`` of the flow, ``scripts/check_floorplan.py``
   * - D14
     - The row store has no bypass registers. Its read address is (c + 1) mod G and the write two stages later is (c - 2) mod G, which meet only at G = 3, below the 16-column minimum. At G = 4 the word is written one cycle before it is read, and a hold freezes both.
     - none
     - The bypass was removed from the plan.
     - ``tests/test_lane_front.py`` (16-column blocks with random holds), run ``shapes``
   * - D15
     - Each SRAM collar compared the macro's read data through a 64-bit reduction in the same cycle, after a 6.9 ns read. The placed design missed setup by 2.19 ns there.
     - serious
     - The collar captures the read word at the pin edge and compares it a cycle later.
     - flow run ``runs/r02_first_place.rst``, run ``mbist_enable``
   * - D16
     - An MBIST start acknowledged during a sweep raises BIST_EN on a macro that was read in the previous cycle, and the macro's datasheet allows no access one cycle before or after BIST_EN changes. The same holds when the run ends.
     - minor
     - A run starts with 32 cycles of settling with ``BIST_EN`` low while the pipeline is held, and keeps two cycles with no access on each side of every change of ``BIST_EN`` at the macros. The pipeline is released four cycles after ``BIST_EN`` falls at the engine.
     - run ``mbist_enable`` (a run started in the middle of a sweep, blocks waiting at the port for its end), the same run in the extra bench with the SRAM pin watch (``+sram_watch``, every port's enables checked on the edge before and after each change of ``BIST_EN``), unit test ``tests/unit/mbist_tb.sv``
   * - D17
     - A start request loaded through the TAP while ``rst_n`` is low survives the reset, so a memory test of 38,400 cycles starts when ``rst_n`` rises and ``smp_ready`` stays low far longer than the reset rule allows. A soft reset written during a memory test has two outcomes in the interface reference.
     - minor
     - The engine counts the request as already high until its synchronizer has settled after reset, so a request held through reset is acknowledged and dropped. The engine has no soft-reset input, and the interface reference gives one outcome: the run continues unaffected.
     - run ``mbist_reset``, unit test ``tests/unit/mbist_tb.sv`` (requests held through and raised during reset)

   * - D18
     - The MBIST engine drove every macro's BIST pins straight from its own bus registers. After routing, the write-data bit reached 576 ``BIST_DIN`` pins on nine SRAMs through a 15-stage buffer chain, and sign-off setup missed by 1.22 ns on 35 endpoints (TNS -20.38 ns) in func and mbist mode.
     - serious
     - Each wrapper registers the bus (``bist_en_q``, ``bist_men_q`` or ``bist_men_a_q`` and ``bist_men_b_q``, ``bist_wen_q``, ``bist_ren_q``, ``bist_addr_q``, ``bist_wdata_q``) and drives the macro's BIST pins from those flops alone, which are placed beside the macro. The engine delays the expected value by the same cycle.
     - run ``mbist_enable``, unit test ``tests/unit/mbist_tb.sv``, sign-off setup in func and mbist mode
   * - D19
     - A word packer cleared its pending bytes and its running length only at the end of a sweep or on ``rst_n``. A soft reset or a memory test that cuts a sweep short leaves both behind, so the next block's first sweep is appended to them. In the top-level bench sweep 1 measured 4,788 bytes instead of 2,590 and the block was coded at base + 1.
     - serious
     - Each word packer takes the first flag of its stream (``in_first``), delayed through the MagSgn, MEL and VLC units with their valid and last flags. The first beat of a sweep drops the pending bytes and restarts from the preloaded state that a completed sweep leaves. The units ahead of the word packers already restart their loops on the first pair.
     - runs ``resets`` and ``mbist_enable``, unit test ``tests/test_lane_streams.py`` (``test_interrupted_sweeps``)

Checked and found sound
-----------------------

The review also recomputed these items and found them within their budgets: the pad count and edges (64 signal, 12 core supply and 8 I/O supply pads, 21 per edge), the SRAM area and core side at 52% (recomputed for nine SRAMs in the specification), the block time (2,200 cycles or 18.64 us against 20.49 us, with worst MagSgn stalls of 256 to 271 cycles), the row store bandwidth at 16 columns, the SRAM read paths when captured at the pin edge, the ``smp_ready`` round trip (4.4 to 5.0 ns against 5.2 ns with a 16 mA pad and an offset register), the ``out_clk`` echo, input hold with a 0.0 ns minimum input delay, the clock insertion delay from the north-west pad, and the IR limit of 1.6% at workload power.
