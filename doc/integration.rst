hte_chip integration notes
==========================

hte_chip is a square die with 84 pads, 21 on each edge, a seal ring and fill. The die side is the core side plus 675 um (2.54 mm for a 1.86 mm core), and the core side follows from the cell area at RTL freeze. It keeps the pinout of the part that it replaces. The core runs from a 1.20 V supply (1.08 V to 1.32 V over the sign-off corners) and the pads from a 3.3 V I/O supply (3.0 V to 3.6 V). All signal pads are 3.3 V cells of the IHP SG13G2 I/O library, ``sg13g2_IOPadIn`` for inputs and ``sg13g2_IOPadOut16mA`` for outputs, and the outputs are rated for a 5 pF board load.

Pinout
------

Positions are counted counter-clockwise from the north-west corner: the west edge from north to south, the south edge from west to east, the east edge from south to north and the north edge from east to west. ``VDD``/``VSS`` are core supply pads and ``IOVDD``/``IOVSS`` I/O supply pads.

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

The pad instances in ``rtl/hte_pads.sv`` are named after their pins (``u_pad_smp_data_3``, ``u_pad_vdd_west``), and the floorplan places them by name in this order. The core supply enters through three pairs on the north edge and one pair on each other edge. Supply is therefore strongest on the north, while the lane draws its current in the centre and south of the core.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Clock
     - Frequency
     - Source and use
   * - core_clk
     - 118 MHz
     - board clock at the north-west corner pad. It runs the whole core, the SPI sampling and the MBIST. In scan it is the tester's shift clock (100 MHz) and capture clock (25 MHz).
   * - smp_clk
     - 100 MHz
     - forwarded by the FPGA with the sample data. It clocks the sample port and the output registers.
   * - out_clk
     - 100 MHz
     - an output, not a clock input. The part drives ``smp_clk`` back out on this pin with the output data, and the FPGA captures the output port with it.
   * - tck
     - up to 20 MHz
     - JTAG controller or tester
   * - spi_sclk
     - up to 10 MHz
     - SPI master, usually the FPGA. It is sampled as data in core_clk and needs no phase relation to any clock.

All clocks are mutually asynchronous, and the part makes no assumption about their phases. ``smp_clk`` must keep running while frames are being sent, because it also clocks the output port. The output port has no ready signal, so the FPGA must take a beat in every ``out_clk`` cycle in which ``out_valid`` is high. The board should route ``out_clk`` and ``out_data`` with matched lengths, since the output timing is specified against ``out_clk`` at the pins.

Reset sequence
--------------

1. Apply both supplies and start ``core_clk`` and ``smp_clk``.
2. Hold ``rst_n`` low for at least 40 ns and ``trst_n`` low for at least 50 ns. ``trst_n`` must be low at power-up, because the instruction register decides ``test_mode`` and powers up unknown. A board that does not use the TAP ties ``trst_n`` low.
3. Release ``rst_n``. The core domain leaves reset three ``core_clk`` edges later and the port domain three ``smp_clk`` edges later.
4. Wait for ``smp_ready`` to rise, then send the first header.

The SPI can be used from three ``core_clk`` edges after ``rst_n`` rises. A soft reset (write 0x0003 to CTRL, or 0x0002 with clock gating off) clears the coding pipeline without touching the registers, and ``smp_ready`` rises again when it has completed. Note that a soft reset and ``rst_n`` both cut short a frame on the output port, so the FPGA must discard a partial frame after either.

SPI use
-------

Frames are 24 bits in mode 0: a read bit, a 7-bit address and 16 data bits, most significant bit first. The register map and the frame timing are in the interface reference. A typical host does the following:

* reads ID (0x00) after reset and expects 0x4854
* reads STATUS (0x02) and waits for 0 before starting MBIST or changing modes
* reads BLOCKS_IN, BLOCKS_OUT and REJECTED to account for blocks, and LAST_LENGTH and LAST_STATUS for the last frame
* reads MAX_CYCLES and STALL_CYCLES to check that the block rate holds (at most 2,200 cycles and no stalls at the sustained rate)

TAP use
-------

The TAP follows IEEE 1149.1, with a 4-bit instruction register and the IDCODE 0x04854001. Its only departure is that ``tdo`` changes after rising TCK, so the next device or the tester must sample it on rising TCK. A standard JTAG controller that samples TDO on rising TCK sees the usual bit sequence. No BSDL file is supplied. One written for the part must give the boundary register length of 59, the cell order and instruction codes of the interface reference, and the rising-edge TDO.

A memory BIST run is started by loading the MBIST instruction (0101) and scanning its 11-bit data register with bit 0 set. After about 0.33 ms at 118 MHz a second scan of the same register captures ``running`` 0, ``done`` 1 and the nine fail bits, which must all be 0. While the run lasts ``smp_ready`` is low and any block in flight is lost, so a run is started only while STATUS reads 0.

Scan modes
----------

Scan test uses the TAP, ``core_clk``, ``rst_n``, ``smp_valid`` and 16 data pins. Loading SCAN_MODE (0100) sets ``test_mode``, which holds while the instruction is held. ``smp_valid`` then becomes ``scan_en``, ``smp_data[7:0]`` the scan inputs and ``out_data[7:0]`` the scan outputs, and all resets are taken straight from ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Mode
     - core_clk
     - Operation
   * - shift
     - 100 MHz
     - ``scan_en`` high. Groups shift in turn, group 0 on the first pad cycle with ``scan_en`` high and group g on pad cycles ``4m + g``, so each chain shifts at 25 MHz.
   * - capture
     - 25 MHz
     - ``scan_en`` low. All four groups capture on each pad edge.

There are eight chains, chains 2g and 2g+1 in group g, from ``smp_data[c]`` to ``out_data[c]``. A pattern needs four pad cycles per flip-flop of the longest chain. The chains are stitched after placement, and their lengths and members are written to the scan chain report of the flow. After scan test the part must be reset with ``rst_n`` before functional use. Memory BIST covers the SRAMs, which scan does not.

Hand-off views
--------------

``make views`` builds the views below from a clean checkout with the installed tools and collects them in ``build/views/``. They are build products and are not kept in the repository. ``make signoff`` rebuilds the design to GDS and runs the sign-off checks.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - final layout with seal ring and fill
   * - LEF
     - abstract of the die with its pads
   * - Liberty
     - timing model of the part at the slow, typical and fast corners
   * - netlist
     - final Verilog netlist, with scan chains and hold buffers
   * - SPEF
     - extracted parasitics of the final layout
   * - SDC
     - constraints for the four modes (func, shift, capture, mbist)
