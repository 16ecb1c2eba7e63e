hte_chip integration notes
==========================

hte_chip is a square die of 2,646 um a side with 84 pads, 21 on each edge, a seal ring and fill. The core is 1,944 um a side. The part keeps the pinout of the part that it replaces. The core runs from a 1.20 V supply (1.08 V to 1.32 V over the sign-off corners) and the pads from a 3.3 V I/O supply (3.0 V to 3.6 V). All signal pads are 3.3 V cells of the IHP SG13G2 I/O library, ``sg13g2_IOPadIn`` for inputs and ``sg13g2_IOPadOut16mA`` for outputs, and the outputs are rated for a 5 pF board load.

The part is not signed off: its sign-off ends in SIGNOFF OPEN, with every check passed but the top-layer limit, which counts the signal pads' own TopMetal2 bond pads (see Open items). The figures below come from run g4, the routed database of release 1.4, and its sign-off, unless another run is named. Release 1.3 (run f1) broke two of the kit's rules in its power grid, which its sign-off's DRC did not show: M5.e, 727 markers, where each core Metal5 strap stood 0.21 um from the Metal5 landing of the next rail's via stack (0.24 um required beside a line wider than 0.39 um), and TM2.bR, 2 markers, between the core ring's two TopMetal2 bars, 2.0 um apart (5.0 um recommended beside lines wider than 5.0 um over more than 50 um). Release 1.4 has neither (``runs/r17_wide_spacing_g1.rst``, ``runs/r18_eco_corners_g4.rst``) and replaces release 1.3. The run table in ``runs/runs.rst`` gives each run's commits. The items that the sign-off still leaves open are listed at the end with their figures.

Pinout
------

The pinout is that of the part that hte_chip replaces. Positions are counted counter-clockwise from the north-west corner: the west edge from north to south, the south edge from west to east, the east edge from south to north and the north edge from east to west. ``VDD``/``VSS`` are core supply pads and ``IOVDD``/``IOVSS`` I/O supply pads.

.. list-table::
   :header-rows: 1
   :widths: 8 23 23 23 23

   * - Pos
     - West (north to south)
     - South (west to east)
     - East (south to north)
     - North (east to west)
   * - 1
     - core_clk
     - smp_data[14]
     - IOVDD
     - VSS
   * - 2
     - rst_n
     - smp_data[15]
     - out_data[0]
     - VDD
   * - 3
     - smp_data[0]
     - smp_data[16]
     - out_data[1]
     - IOVSS
   * - 4
     - smp_data[1]
     - smp_data[17]
     - out_data[2]
     - IOVDD
   * - 5
     - smp_data[2]
     - smp_data[18]
     - out_data[3]
     - spi_miso
   * - 6
     - smp_data[3]
     - smp_data[19]
     - out_data[4]
     - spi_mosi
   * - 7
     - smp_data[4]
     - smp_data[20]
     - out_data[5]
     - spi_cs_n
   * - 8
     - smp_data[5]
     - smp_data[21]
     - out_data[6]
     - spi_sclk
   * - 9
     - smp_data[6]
     - smp_data[22]
     - out_data[7]
     - IOVSS
   * - 10
     - VDD
     - VDD
     - out_clk
     - IOVDD
   * - 11
     - VSS
     - VSS
     - out_valid
     - VSS
   * - 12
     - smp_data[7]
     - smp_data[23]
     - VDD
     - VDD
   * - 13
     - smp_data[8]
     - smp_data[24]
     - VSS
     - IOVSS
   * - 14
     - smp_data[9]
     - smp_data[25]
     - out_data[8]
     - IOVDD
   * - 15
     - smp_data[10]
     - smp_data[26]
     - out_data[9]
     - trst_n
   * - 16
     - smp_data[11]
     - smp_data[27]
     - out_data[10]
     - tdo
   * - 17
     - smp_data[12]
     - smp_data[28]
     - out_data[11]
     - tdi
   * - 18
     - smp_data[13]
     - smp_data[29]
     - out_data[12]
     - tms
   * - 19
     - smp_valid
     - smp_data[30]
     - out_data[13]
     - tck
   * - 20
     - smp_ready
     - smp_data[31]
     - out_data[14]
     - VSS
   * - 21
     - smp_clk
     - IOVSS
     - out_data[15]
     - VDD

The core supply enters through three pairs on the north edge and one pair on each other edge. Supply is therefore strongest on the north, while the lane draws its current in the centre and south of the core. Every ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` pad must be bonded.

Pad map
-------

The pad map is read from the final database by ``scripts/pad_map.py`` (``make pad-map``), which also checks it against the pinout above and against the port directions and edges of the interface reference. It is written to ``doc/pad_map.rst`` and, as ``hte_chip_pads.csv``, to the view set. X and Y give the centre of each 70 um bond pad in die coordinates, with the origin at the south-west corner of the die. The supply column names the nets of the pad's own supply pins. A signal pad's driver and receiver work in the I/O supply, and its core side in ``VDD``.

.. include:: pad_map.rst

Supplies and power-up
---------------------

The design needs no order between its two supplies, and the limits on supply ramps and order are those of the kit's I/O cells. Two pins must be held during power-up:

* ``trst_n`` must be low while the supplies come up, because the TAP's instruction register decides ``test_mode`` and powers up unknown. A board that does not use the TAP ties ``trst_n`` low.
* ``rst_n`` must be low until both supplies are within range and ``core_clk`` and ``smp_clk`` run.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Frequency
     - Source and use
   * - core_clk
     - 118 MHz
     - board clock at the north-west corner pad. It runs the whole core, the SPI sampling and the memory test. In scan test it is the tester's shift clock (100 MHz) and capture clock (25 MHz).
   * - smp_clk
     - 100 MHz
     - forwarded by the FPGA with the sample data. It clocks the sample port and the output registers.
   * - out_clk
     - 100 MHz
     - an output. The part passes ``smp_clk`` from its pad to this pad beside the output data, and the FPGA captures the output port with it.
   * - tck
     - up to 20 MHz
     - JTAG controller or tester
   * - spi_sclk
     - up to 10 MHz
     - SPI master, usually the FPGA. It is sampled as data in core_clk and needs no phase relation to any clock.

Timing is signed off with ``core_clk`` at 118 MHz and ``smp_clk`` at 100 MHz. With ``smp_clk`` at 100 MHz the testbench finds correct frames with ``core_clk`` at 90.9, 100 and 118 MHz, and the sustained run takes every beat without a stall with ``core_clk`` at 105 to 118 MHz (runs at 9.5, 9.0, 8.8, 8.6 and 8.474 ns), against 13 stall cycles at 100 MHz. The SPI timing of the interface reference holds with ``core_clk`` at 118 MHz. Other ``smp_clk`` frequencies were not run. All clocks are mutually asynchronous, and the part makes no assumption about their phases. ``smp_clk`` must keep running while frames are sent, because it also clocks the output port. The output port has no back-pressure, so the FPGA must take a beat in every ``out_clk`` cycle in which ``out_valid`` is high. The board should route ``out_clk`` and ``out_data`` with matched lengths, because the output timing holds between them at the pins.

Reset sequence
--------------

1. Apply both supplies with ``rst_n`` and ``trst_n`` low, and start ``core_clk`` and ``smp_clk``.
2. Hold ``rst_n`` low for at least 40 ns and ``trst_n`` low for at least 50 ns (one TCK period).
3. Release ``rst_n``. The core domain leaves reset on the third rising edge of ``core_clk`` and the port domain on the third rising edge of ``smp_clk``.
4. Wait for ``smp_ready`` to rise, within 16 ``smp_clk`` cycles at the nominal frequencies, then send the first header.

``rst_n`` is asserted asynchronously and released through a synchronizer in each clock domain, so its release needs no timing against any clock. ``trst_n`` is asynchronous too, but its release should come at least 2.9 ns before a rising ``tck`` edge and 2.3 ns before a falling one (recovery at the slow corner, from the run g4 models below). ``spi_cs_n`` must be high until the fifth rising ``core_clk`` edge after ``rst_n`` rises, because the SPI slave takes a frame only from a falling edge of ``spi_cs_n`` that it has seen since reset. A soft reset (write 0x0003 to CTRL, or 0x0002 to leave the clock gates open) clears the coding pipeline without touching the registers, and ``smp_ready`` rises again when it has completed. A soft reset and ``rst_n`` both cut short a frame on the output port, so the FPGA must discard a partial frame after either. The behaviour of each reset at the pins is given in the interface reference (Resets at the pins).

Port timing
-----------

The budgets of the interface reference hold at the pins against the clock that times each port. The table gives the part's own requirement at each corner, read from the Liberty models of the view set (run g4, sign-off parasitics, 5 pF on every output, an ideal input edge). The models carry neither the 5% OCV nor the clock uncertainty of the sign-off, so they show the margin of the design itself, and the sign-off's results with OCV are listed under open items. A setup or hold figure is the time before or after the clock edge at the pin that the data must hold. A negative hold figure means that the data may change that much before the edge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 13 13 14

   * - Figure (ns)
     - Budget
     - slow
     - typ
     - fast
   * - ``smp_data``, ``smp_valid`` setup to rising ``smp_clk``
     - at most 6.0
     - 5.03
     - 2.98
     - 1.87
   * - ``smp_data``, ``smp_valid`` hold after rising ``smp_clk``
     - at most 0.0
     - -2.08
     - -1.15
     - -0.69
   * - rising ``smp_clk`` to ``smp_ready``, latest
     - at most 5.5
     - 4.46
     - 2.70
     - 1.85
   * - rising ``smp_clk`` to ``smp_ready``, earliest
     - at least 0.0
     - 4.26
     - 2.39
     - 1.54
   * - rising ``smp_clk`` to rising ``out_clk``
     -
     - 5.21 to 5.29
     - 3.24 to 3.30
     - 2.27 to 2.31
   * - rising ``smp_clk`` to ``out_data``, ``out_valid``
     -
     - 6.61 to 7.56
     - 3.92 to 4.69
     - 2.61 to 3.21
   * - rising ``out_clk`` to ``out_data``, ``out_valid``, latest
     - at most 5.5
     - 2.35
     - 1.45
     - 0.94
   * - rising ``out_clk`` to ``out_data``, ``out_valid``, earliest
     - at least 0.0
     - 1.32
     - 0.62
     - 0.30
   * - ``tms``, ``tdi`` setup to rising ``tck``
     - at most 30.0
     - 5.68
     - 3.33
     - 2.06
   * - ``tms``, ``tdi`` hold after rising ``tck``
     - at most 0.0
     - -2.46
     - -1.36
     - -0.77
   * - rising ``tck`` to ``tdo``, latest
     - at most 30.0
     - 5.54
     - 3.42
     - 2.37
   * - rising ``tck`` to ``tdo``, earliest (TDO hold)
     -
     - 5.21
     - 3.02
     - 2.00

The budgets follow from the interface reference. The sample port's inputs may change 0.0 to 4.0 ns after a rising ``smp_clk`` edge, which leaves 6.0 ns of the 10 ns period for setup and none for hold. ``smp_ready`` must be valid 4.5 ns before the next edge. The output port is forwarded: ``out_data`` and ``out_valid`` leave on the same ``smp_clk`` edge as the ``out_clk`` echo, so the FPGA sees them change 0.30 to 2.35 ns after the rising ``out_clk`` edge that goes with them, over all three corners, and captures them on the next rising edge of ``out_clk``. This window holds at the part's pins. Any difference between the board delays of ``out_clk`` and of the data lines adds to it, as does the FPGA's own clock insertion. On the sample port the FPGA forwards ``smp_clk`` and must keep its data changes, board skew included, within 0.0 to 4.0 ns after the ``smp_clk`` edge at the part's pins.

The TAP pins have 40% of the TCK period on each side. A device that samples ``tdo`` on the same rising ``tck`` edge that launches the next bit needs a hold time below 2.00 ns, the earliest ``tdo`` change at the fast corner.

The models also carry arcs that the board does not need. ``smp_data[0]`` to ``smp_data[3]``, ``smp_data[6]`` and ``smp_data[7]`` have checks against ``core_clk``, which are their scan-input paths to the first flip-flop of a chain, timed in the functional view although ``scan_en`` is low there. ``spi_cs_n``, ``spi_mosi`` and ``spi_miso`` are timed against ``core_clk``, which samples them. The SPI timing at the pins is the table of the interface reference (SPI port, Timing), and ``rst_n`` has only its minimum length.

SPI registers
-------------

Frames are 24 bits in SPI mode 0: a read bit, a 7-bit address and 16 data bits, most significant bit first. The frame format and timing are in the interface reference (SPI port, Frames and Timing), and the register map in the same section (Registers). A host typically:

* reads ID (0x00) after reset and expects 0x4854
* reads STATUS (0x02) and waits for 0 before a memory test or a mode change
* reads BLOCKS_IN, BLOCKS_OUT and REJECTED to account for blocks, and LAST_LENGTH and LAST_STATUS for the last frame
* reads MAX_CYCLES and STALL_CYCLES to check that the block rate holds (at most 2,200 cycles and no stalls at the sustained rate)

Power and IR drop
-----------------

Each workload is simulated on the final netlist, and the sign-off computes its power at the typical corner with that mode's constraints. The func workload is the testbench's sustained run (``workload``) with ``core_clk`` at 118 MHz and the ports at 100 MHz. Its activity is counted from the first output beat to the last input beat (36.1 to 123.1 us of the run), while the ingest, the coder and the egress are all busy. The shift workload is the testbench's scan shift run (``scan_shift``) in SCAN_MODE with the ``core_clk`` pad at 100 MHz, so each group shifts at 25 MHz.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 18 18 30

   * - Mode
     - Run
     - Power
     - VDD drop
     - VSS drop
     - VDD and VSS drop at 1.25 times the power
   * - func
     - g4
     - 110.22 mW
     - 0.517% (6.20 mV)
     - 0.441% (5.29 mV)
     - 0.65% and 0.55%
   * - shift
     - g4
     - 51.20 mW
     - 0.252% (3.03 mV)
     - 0.197% (2.37 mV)
     - 0.32% and 0.25%

The requirement is a static drop of at most 2% per rail at 1.25 times each workload's power. Static drop scales with current, so the last column is 1.25 times the measured drop, and the sign-off holds the drop at the workload power to 1.6%. The IR figures are static drops on the core grid with ideal supplies at the six ``VDD`` and six ``VSS`` pads, and they leave out the pads' own current. The func workload's drop maps are ``runs/img/g4_ir_vdd.png`` and ``runs/img/g4_ir_vss.png``. The shift figures come from ``make shift-power``, which runs the sign-off's power and IR checks on the scan shift run of the same database.

In func mode the clock trees take 36.4 mW, the registers 30.9 mW, the logic 9.5 mW, the SRAMs 8.4 mW and the pads 25.0 mW. In shift mode the same parts take 9.6, 16.2, 8.2, 9.1 and 8.1 mW. Leakage is 0.02 mW in both. The activity comes from simulations without cell delays, so glitch power is left out. Capture and MBIST power were not measured.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the IDCODE 0x04854001. Its one departure is that ``tdo`` changes after rising TCK, so the next device or the tester must sample it on rising TCK. A standard JTAG controller that samples TDO on rising TCK sees the usual bit sequence. The instruction codes and the register lengths are in the interface reference (Test access port). No BSDL file is supplied. One written for the part must give the boundary register length of 59, the cell order and instruction codes of the interface reference, the output-only ``tdo`` pad and the rising-edge TDO.

Memory test
-----------

The memory test runs March C- over the nine SRAMs at core speed and is started and read through the TAP.

1. Make sure that the part is idle: STATUS (0x02) reads 0 and no beat is offered. ``rst_n`` must have been high for at least five rising ``core_clk`` edges.
2. Load the MBIST instruction (0101) and scan its 11-bit data register with bit 0 set. Update-DR starts the run.
3. Wait at least 38,440 ``core_clk`` cycles (0.33 ms at 118 MHz) and two TCK cycles, or scan the register with bit 0 clear until ``running`` reads 0.
4. Scan the MBIST register again. A passing run captures ``running`` 0, ``done`` 1 and the nine fail bits at 0. Fail bit 0 to 3 are the sample SRAMs, 4 and 5 the MagSgn SRAMs, 6 and 7 the MEL/VLC SRAMs and 8 the row store.
5. When the run ends the pipeline restarts empty, as after a soft reset, and ``smp_ready`` rises again after the clear handshake. The run overwrites every SRAM.

While the run lasts ``smp_ready`` is low. A run started while blocks are in flight still completes with a valid result, because the pipeline is held and its SRAM accesses end before ``BIST_EN`` rises, and every port of a macro is idle for two cycles on each side of a change of ``BIST_EN``. The blocks in flight are lost and a frame on the output port is cut short, so the FPGA must discard a partial frame. The first block sent after the run is coded correctly, because each word packer restarts on the first beat of a sweep.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Outcome
   * - start while a run is in progress
     - ignored, and the run continues
   * - start loaded while ``rst_n`` is low, or before the second rising ``core_clk`` edge after it rises
     - dropped, and no run starts. The start must be loaded again.
   * - start loaded after the fifth rising ``core_clk`` edge after ``rst_n`` rises
     - taken
   * - start loaded between the second and the fifth edge
     - dropped or taken
   * - soft reset (CTRL write) during a run
     - ignored by the run, which ends with the same result
   * - ``rst_n`` during a run
     - the run stops, and the register reads ``running`` 0 and ``done`` 0 until a new run is started
   * - ``trst_n`` or a TAP reset during a run
     - the run continues to its end, and its result can be read after a new MBIST instruction

The full behaviour is given in the interface reference (MBIST register, and Requests that meet).

Scan test
---------

Scan test uses the TAP, ``core_clk``, ``rst_n``, ``smp_valid`` and 16 data pins. The flip-flops fall into four groups, each on its own gated clock, and each group holds two chains.

1. Reset the TAP (``trst_n`` low, or five rising ``tck`` edges with ``tms`` high) and load SCAN_MODE (0100). ``test_mode`` is set from the falling ``tck`` edge in Update-IR and stays set while the instruction is held, so the TAP must not pass through Test-Logic-Reset or Update-IR during the test.
2. Hold ``rst_n`` high while shifting. In test mode every reset is taken from ``rst_n`` directly, so the tester can also use it as a reset input in capture.
3. Shift with ``smp_valid`` (``scan_en``) high and ``core_clk`` at 100 MHz. The first rising edge with ``scan_en`` high shifts group 0, and group g shifts on edges ``4m + g`` from there, so each chain shifts at 25 MHz.
4. Capture with ``scan_en`` low and one rising ``core_clk`` edge, which clocks all four groups. The capture edge must come at least 40 ns after the last shift edge. The next shift edge, which shifts group 0 again, should keep the same 40 ns.
5. Shift out the captured values while the next pattern is shifted in.
6. Load another instruction or pulse ``trst_n`` to leave test mode, then pulse ``rst_n`` before functional use.

The pins that are not scan pins keep their functional drivers in test mode: ``out_data[15:8]`` and ``out_valid`` from the egress's output registers, ``smp_ready`` from its own register and ``spi_miso`` from the SPI slave. They are 0 while ``rst_n`` is low and carry scan data while shifting, so the output port sends no frame in test mode. The scan outputs ``out_data[7:0]`` show the last flip-flop of each chain and are undefined after ``rst_n`` until the chains have been shifted, because not every flip-flop has a reset. The ``smp_ready`` register is not on a chain. In test mode it takes group 2's clock and loads from group 2's port logic on every group-2 edge, so its value follows the scan data while shifting and carries no meaning, and the capture edge loads it with the rest of group 2. Its pin is timed against group 2's shift clock in shift mode and against ``core_clk`` in capture.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 22 32

   * - Chain
     - Group
     - Scan input
     - Scan output
     - Flip-flops (run g4)
   * - 0
     - 0
     - ``smp_data[0]``
     - ``out_data[0]``
     - 605
   * - 1
     - 0
     - ``smp_data[1]``
     - ``out_data[1]``
     - 604
   * - 2
     - 1
     - ``smp_data[2]``
     - ``out_data[2]``
     - 1,018
   * - 3
     - 1
     - ``smp_data[3]``
     - ``out_data[3]``
     - 1,018
   * - 4
     - 2
     - ``smp_data[4]``
     - ``out_data[4]``
     - 965
   * - 5
     - 2
     - ``smp_data[5]``
     - ``out_data[5]``
     - 965
   * - 6
     - 3
     - ``smp_data[6]``
     - ``out_data[6]``
     - 907
   * - 7
     - 3
     - ``smp_data[7]``
     - ``out_data[7]``
     - 905

The chains hold 6,988 flip-flops. A pattern takes four pad cycles per flip-flop of the longest chain, so a load with the 1,018-bit chains of group 1 takes 4,072 pad cycles (40.7 us at 100 MHz). Shorter chains are loaded with leading filler bits. A scan input may change 0.0 to 4.0 ns after a shift edge of its group and is taken at the group's next shift edge, four pad cycles later. A scan output changes after a shift edge of its group and is valid at least 4.5 ns before the group's next one. The chain members and their order are written by the flow to ``scan_chains.rpt`` in its reports folder, and ``scripts/scan_shift_sim.py`` shifts a pattern through every chain of a final database. Memory test covers the SRAMs, which scan does not.

Hand-off views
--------------

``make views`` collects the views of a finished run in ``build/views``. It reads the final database, the GDS from ``make gds`` and the sign-off's extracted SPEF, and rebuilds nothing. ``VIEWS_FROM`` names the run's results folder, ``SPEF_DIR`` the sign-off's parasitics folder and ``RUN_NAME`` the run named in the pad map. The views are build products and are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``hte_chip.gds``
     - final layout with seal ring and fill
   * - ``hte_chip.lef``
     - abstract of the die, 2,646 um square, with 68 pins on the 84 bond pads (TopMetal2) and every metal layer blocked inside the seal ring
   * - ``hte_chip_<corner>.lib``
     - timing model of the part at its pins in func mode for ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - ``hte_chip.v``, ``hte_chip_pg.v``
     - final netlist without and with supply pins, with the scan chains, hold buffers and antenna diodes and without fill, bond pads and pad-ring fillers
   * - ``hte_chip_<corner>.spef``
     - the sign-off's extraction of the final layout. The corners share one extraction, with capacitance scaled by 1.12, 1.0 and 0.88.
   * - ``hte_chip_func.sdc`` and the shift, capture and mbist files
     - each mode's constraints as the timer holds them on the final netlist
   * - ``hte_chip_pads.csv``
     - the pad map
   * - ``hte_chip_port_timing.csv``
     - every port figure of the check below at each corner, with the earliest clock-to-output

Each Liberty model is written by ``write_timing_model`` in an OpenROAD session of its own with only that corner loaded, because with several corners loaded the tool merges the clock-to-output times of all of them. It is written from the func constraints without the board driver, which would add its delay to every clock pin and input, and with ``out_clk`` as an echo of ``smp_clk``, so that ``out_clk`` has a clock-to-output arc from ``smp_clk`` like the data that it forwards. A model holds setup and hold against the capturing clock, the latest clock-to-output against a 1 to 15 pF load and the clock tree delays. It holds no earliest clock-to-output, no OCV and no clock uncertainty, and it models func mode only. The test modes are timed by their SDC files.

``scripts/check_views.py`` runs at the end of ``make views``. OpenSTA reads the kit Liberty, each netlist, every mode's SDC, and each corner's SPEF with the func SDC, and works out every port's setup, hold and clock-to-output by the model's definition. Each figure must match the corner's model within 1 ps, and every port and arc must appear on both sides. KLayout reads the GDS and the LEF, which must have the one top cell ``hte_chip``, the same die box and the same 68 pins, each LEF pin on a GDS label of its name. On run g4 the check compared 218 figures per corner with at most 0.10 ps of difference, and passed. With ``smp_valid`` removed from the fast model and 30 ps added to a ``tdo`` arc it failed with six misses. ``tests/test_views.py`` keeps such failures on a small hand-made view set.

Open items
----------

The two items stand in ``signoff/pending``. The figures are those of run g4 with sign-off parasitics. Setup and hold are met in every mode and at every corner, output hold included, and the clock, electrical and antenna checks pass. The sign-off's DRC (with the project's deck of the kit's wide-line spacing rules), LVS, the testbench on the final netlist, equivalence, the clock-domain crossings, power and IR drop pass in run g4, and the scan, MBIST and TAP simulations on its netlist pass at the slow and fast corners. The sign-off's antenna check does not judge the I/O cells' inputs, whose LEF has no gate area; the kit's antenna deck (``make antenna-deck``) finds no marker in an I/O cell of run g4. Its 24 markers all lie inside three SRAM macros, and were not examined further.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Item
     - Figure
     - Effect on integration
   * - top routing layer
     - the sign-off counts 64 nets above Metal5, which are the signal pads' own TopMetal2 bond pads. No signal wire lies above Metal5 (``scripts/top_layer_check.py``).
     - none
   * - scan group balance
     - 1,209, 2,036, 1,930 and 1,813 flip-flops against 15% (design review D13)
     - test time is set by group 1 (chains of 1,018), about 16% longer than with balanced groups
