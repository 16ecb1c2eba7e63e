hte_chip specification
======================

hte_chip is a standalone encoder for the cleanup pass of High-Throughput JPEG 2000 (Rec. ITU-T T.814 | ISO/IEC 15444-15), built in IHP SG13G2. It sits beside a camera FPGA, which runs the wavelet, the quantizer and rate control and sends quantized code-blocks of up to 4,096 samples. For every block the part measures the exact length of the cleanup segment at each candidate bit-plane (two with one lane), codes the finest candidate that fits the block's byte budget, and returns the segment and its length. The coder follows clause 7 of the standard exactly (quads, MEL, CxtVLC, U-VLC, MagSgn and the termination of the segment). An unfinished MEL run is closed with a 1 bit. The MagSgn stream is filled with 1 bits to a byte boundary, and a final 0xFF byte is dropped. The last partial MEL and VLC bytes are merged into one byte, counted as VLC, when the bits that both define agree, the result is not 0xFF and the VLC byte that holds the low Scup nibble is complete. Otherwise each is written on its own, with the MEL byte padded with 0 bits. Its code tables are normative data of the standard and are typed into the RTL and the model with a citation of their table.

The core runs at 118 MHz (8.474 ns) and is one flat level with nine SRAMs inside a ring of 84 pads. The sign-off level, the top module and the Verilog top are all named ``hte_chip``. The samples arrive on a 32-bit source-synchronous port at 100 MHz, and the segments leave on a 16-bit port that echoes the same clock. An SPI slave gives access to control and status registers, and an IEEE 1149.1 TAP gives boundary scan, scan mode and memory BIST.

The number of coding lanes is the size parameter ``LANES`` (``hte_pkg``), accepted from 1 to 3. A block has ``2 x LANES`` candidate planes, and the cycles per block do not depend on ``LANES``. ``LANES`` is set to 1, the value whose first synthesis count came nearest the planned 30,000 cells (51,660, 77,522 and 103,890 logic cells at 1, 2 and 3 lanes, from the run record "Size parameter from the first synthesis" under ``runs/``). Two lanes would also exceed the ceiling of 60,000 cells. The part therefore has one lane, one row store and two candidates per block (planes ``base`` and ``base + 1``). The rest of this specification gives the general rule where ``LANES`` enters and the figures for ``LANES = 1``.

Block flow
----------

A block passes through seven steps. Blocks overlap, so block n is ingested while block n-1 is coded and block n-2 leaves the part.

.. list-table::
   :header-rows: 1
   :widths: 6 14 16 64

   * - Step
     - Unit
     - Clock
     - Operation
   * - 1
     - ingest
     - smp_clk, core_clk
     - One header beat, then ``ceil(W x H / 2)`` sample beats in raster order. The beats cross into the core domain through an asynchronous FIFO. Four samples of one row make a 64-bit word, which is written to the free half of the sample buffer, even rows to one SRAM and odd rows to the other.
   * - 2
     - sequencer
     - core_clk
     - Sweep 1 gives lane k the plane ``base + k``, sweep 2 gives it ``base + LANES + k``. Each sweep reads one even and one odd word per cycle (one quad pair, eight samples) in the scan order of the standard.
   * - 3
     - lanes
     - core_clk
     - Every lane codes the whole block at its own plane and counts the exact segment length, stuffing and termination included, without storing the segment.
   * - 4
     - sequencer
     - core_clk
     - The finest candidate that meets both segment caps is selected (see `Candidate selection`_).
   * - 5
     - lane 0
     - core_clk
     - Sweep 3 codes the selected candidate. MagSgn bytes go to the free half of the MagSgn buffer, MEL bytes run forward from the start of the MEL/VLC buffer and VLC bytes backward from its end.
   * - 6
     - stream buffer
     - core_clk
     - The MEL and VLC bytes are merged and copied behind the MagSgn bytes in the same MagSgn half, which then holds the whole segment.
   * - 7
     - egress
     - core_clk, smp_clk
     - Two header beats and the segment bytes, two to a beat, cross to the port clock through an asynchronous FIFO and leave with ``out_clk``.

Only sweep 3 can stall. Sweeps 1 and 2 run at one quad pair per cycle without a break, because the lanes only count lengths in them. The reads of the next sweep are prefetched, so the gap between sweeps is the lanes' latency from the last pair to ``done`` and about two cycles.

The ingest FIFO holds 16 beats. ``smp_ready`` is registered and is 1 only while at most 12 entries are in use or committed, which leaves four entries of skid for the beats already on their way. The egress FIFO also holds 16 beats, and the output port has no back-pressure.

Header beat
~~~~~~~~~~~

The first beat of every block is its header. A block is a code-block clipped from a nominal block of at most 4,096 samples, so its quad pairs, ``ceil(W/4) x ceil(H/2)``, never exceed 512, the depth of one sample SRAM.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``W - 1``
     - width W of the block in columns
   * - 17:10
     - ``H - 1``
     - height H of the block in rows
   * - 21:18
     - base plane
     - finest candidate plane, 0 to 14
   * - 31:22
     - B
     - byte budget, ``4 x (B + 1)`` bytes (4 to 4,096)

A header is rejected when ``W < 16``, when the base plane is 15, or when ``ceil(W/4) x ceil(H/2) > 512``. The ingest then discards the next ``ceil(W x H / 2)`` beats without writing them, and the block still produces an output frame with length 0 and its rejected flag set, in order with the other blocks.

Each sample is 16-bit sign-magnitude (bit 15 sign, bits 14:0 magnitude). Beat i carries sample 2i in bits 15:0 and sample 2i+1 in bits 31:16, in raster order, and a beat may hold the end of one row and the start of the next. When ``W x H`` is odd the upper half of the last beat is ignored.

Sample buffer words
~~~~~~~~~~~~~~~~~~~

A word holds four samples of one row, column ``4c + k`` in bits ``16k+15:16k``. Each row is padded with zero samples to a multiple of four columns. With ``G = ceil(W/4)``, row y goes to address ``floor(y/2) x G + c`` of the even SRAM (y even) or the odd SRAM (y odd) of the free half.

Sweeps and scan order
~~~~~~~~~~~~~~~~~~~~~

A sweep visits the quad pairs line pair by line pair from the top, and from left to right within a line pair, which is the quad scan of the standard taken two quads at a time. A quad pair is the even word and the odd word at one address, so a sweep takes ``G x ceil(H/2)`` cycles, 512 for a 64x64 block. Samples beyond W or H are insignificant for significance, context, exponent prediction and the row store. The sequencer zeroes the odd row beyond H, and the ingest has already written zeros beyond W.

Candidate selection
~~~~~~~~~~~~~~~~~~~

Candidate j (0 to ``2 x LANES - 1``) is plane ``base + j``. Planes are 5 bits wide, and a plane above 14 simply codes an all-zero block. For each candidate the lane reports three lengths in bytes after termination: ``ms_len`` (MagSgn), ``mel_len`` (MEL) and ``vlc_len`` (VLC, the fused MEL/VLC byte counted here), each saturating at 32,767. The segment length is ``L = ms_len + mel_len + vlc_len``.

The selected candidate is the smallest j for which both of these hold:

* ``L <= min(budget, 4094)``
* ``mel_len + vlc_len <= 2048``

The cap of 4,094 bytes keeps the egress within the port's block time at every budget, and the cap of 2,048 bytes is the size of the MEL/VLC buffer (see `Sizes and margins`_).

Empty segment
~~~~~~~~~~~~~

When no candidate meets both caps there is no sweep 3. The block produces an empty frame, whose length is 0 and whose empty flag is set. A rejected header produces the same kind of frame with the rejected flag set instead. Neither kind of frame occupies a MagSgn half.

Lanes
-----

Each lane (``hte_lane``) contains decoding and plane shift, significance, context, the exponent predictor, CxtVLC and U-VLC coding, the adaptive MEL coder, the VLC packer, the MagSgn packer with bit-stuffing, length accounting and the row store. With more than one lane, the lanes run in lockstep on the same quad pair and differ only in their plane, and only lane 0 codes in sweep 3. The others take no pair in sweep 3, so a lane that is clock-gated never holds work. With ``LANES = 1`` the single lane codes plane ``base`` in sweep 1, ``base + 1`` in sweep 2 and the selected plane in sweep 3.

The MagSgn packer is the hardest unit. It appends up to 128 bits per cycle (eight samples of up to 15 magnitude bits and a sign) and stuffs a zero bit after every 0xFF byte. The packer's loop carries only the unstuffed bit count. Stuffing is resolved byte by byte in a pipelined stage whose state from one cycle to the next is a single value d from 0 to 14, the distance from the end of the unstuffed data back to the start of the last 8-bit byte. From 8 upward it also says that this byte was 0xFF and that the 7-bit byte after it holds ``d - 8`` bits. The byte boundaries of a pair are computed ahead for each of the 15 entry states, and the real state selects one of them at the end. The other one-cycle loops are the MEL state (up to three symbols per cycle) and the VLC bit position. Everything else is feed-forward.

Each lane keeps the significance and the 5-bit exponent of each column of the last coded row in a two-port 256x32 row store, four columns (24 bits) to a word, read on port A and written on port B. A pair's bottom row is written to word c two cycles after the pair is presented. Each pair reads word ``c + 1`` of the row above when it is presented, one word ahead of its column, and the last pair of a line pair reads word 0 for the next line pair. With G words per line, word c is therefore written ``G - 3`` cycles before the pair below reads it. At the narrowest block (16 columns, ``G = 4``) the read comes one cycle after the write, so no bypass is needed. A read and a write of one address in the same cycle, which the macro does not define, would need ``G = 3`` and cannot occur. The read data is captured at the macro pins and kept in a shadow register while the lane is held.

Stream buffer and segment assembly
----------------------------------

In sweep 3 lane 0 emits complete words. MagSgn word k goes to word address k of the current MagSgn half. MEL word k goes to bytes ``4k`` to ``4k + 3`` of the 2,048-byte MEL/VLC space, whose bytes 0 to 1,023 are the low SRAM and bytes 1,024 to 2,047 the high SRAM. VLC byte v goes to byte address ``2047 - v``. The stream buffer takes one MagSgn word per cycle and holds the lane with ``lane_hold`` when the lane emits faster. These write stalls are the only cycles that a block adds to its three sweeps.

After sweep 3 the stream buffer copies the MEL bytes ``[0, mel_len)`` and then the VLC bytes at ``[2048 - vlc_len, 2047]`` in ascending address order behind the MagSgn bytes, starting at byte ``ms_len`` of the same half, with byte masks for partial words. The copy then writes the Scup field of the standard. With ``S = mel_len + vlc_len``, segment byte ``L - 1`` is ``S >> 4`` and the low nibble of byte ``L - 2`` is ``S & 15``. The copy takes at most 512 cycles and overlaps sweeps 1 and 2 of the next block, which use neither buffer.

Sweep 3 of a block starts only when the previous block's copy has finished and the egress has released the MagSgn half that it will write. The first condition covers a short block that follows a long one, whose sweep 3 would otherwise overwrite MEL/VLC bytes still being copied. Frames leave in block order through a small descriptor queue of ``{half, length, plane, status}``, and a descriptor is queued only when its copy has finished. The egress therefore never reads a half that is still being written.

Egress framing
~~~~~~~~~~~~~~

Every block gives one frame of ``2 + ceil(L/2)`` beats on ``out_data``, marked by ``out_valid``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Beat
     - ``out_data[15:0]``
   * - 0
     - segment length L in bytes, 0 to 4,094
   * - 1
     - bits 4:0 coded plane, bit 5 empty, bit 6 rejected, other bits 0
   * - 2 + i
     - segment byte 2i in bits 7:0 and byte 2i + 1 in bits 15:8. When L is odd the upper byte of the last beat is 0.

The plane field of an empty or rejected frame is 0. ``out_valid`` may fall between the beats of a frame.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - Instances
     - Macro
     - Use
   * - sample h0 even, h0 odd, h1 even, h1 odd
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ping-pong sample buffer, 2,048 samples per SRAM
   * - MagSgn h0, h1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ping-pong MagSgn buffer, 4,096 bytes per half, later the whole segment
   * - MEL/VLC low, high
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - one 2,048-byte buffer, MEL upward from byte 0, VLC downward from byte 2,047
   * - row store lane 0
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - one per lane, read on port A, written on port B

Every macro sits behind a wrapper (``hte_sram_sp512x64``, ``hte_sram_sp256x32``, ``hte_sram_tp256x32``) that ties ``A_DLY`` and ``B_DLY`` to 1 and connects the BIST port to the wrapper's collar. Each read data bit is captured by a flip-flop placed at the macro's pin edge with no logic in front, because the read takes most of the period (see `SRAM read paths`_). MEL needs at most about 130 bytes per block, so MEL and VLC share one SRAM only when VLC passes 1,024 bytes.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 12 14 12 12

   * - Clock
     - Source
     - func
     - shift
     - capture
     - mbist
   * - core_clk
     - pad ``core_clk``
     - 8.474 ns
     - 10 ns
     - 40 ns
     - 8.474 ns
   * - shift_clk0 to shift_clk3
     - group clock gate outputs
     -
     - 40 ns
     -
     -
   * - smp_clk
     - pad ``smp_clk``
     - 10 ns
     -
     -
     - 10 ns
   * - out_clk
     - port ``out_clk``, generated from smp_clk
     - 10 ns
     -
     -
     - 10 ns
   * - tck
     - pad ``tck``
     - 50 ns
     - 50 ns
     - 50 ns
     - 50 ns
   * - spi_sclk
     - pad ``spi_sclk``, sampled as data
     - 100 ns
     - 100 ns
     - 100 ns
     - 100 ns

core_clk, smp_clk, tck and spi_sclk are mutually asynchronous. Setup uncertainty is 3% of each clock's period and hold uncertainty is 50 ps. Timing is signed off at slow_1p08V_125C with maximum RC and 5% OCV, and hold also at fast_1p32V_m40C with minimum RC. The I/O cells' Liberty for the same corners is part of each corner.

Clock tree
~~~~~~~~~~

The core_clk tree starts at the north-west corner pad, runs a trunk to the centre of the core and splits at four group clock gates (``sg13g2_slgcp_1`` behind ``hte_clkgate``), one per scan group. The insertion delay from the pad is at most 3.5 ns and the skew at most 0.6 ns, with the SRAM clock pins included. A macro's clock may arrive early within the skew budget, which helps its read path.

In func mode gates 0 and 1 close while the lane stages behind them are idle (every lane between blocks, and lanes 1 and up in sweep 3 when ``LANES`` is above 1). They stay open while ``CTRL.gate_en`` is 0 and while MBIST runs, because the row store is tested on its lane clock. Gates 2 and 3 always stay open, because the FIFOs, the SPI and the enable logic of the gates are in their groups, and idle SRAMs are held by ``MEN`` instead.

Port clocks
~~~~~~~~~~~

smp_clk clocks the ingest's port side and the egress's output registers. ``out_clk`` is the smp_clk pad signal passed to the ``out_clk`` pad, so the output data travels with an echo of the clock that launched it. The smp_clk pad drives two cells beside it: the test clock mux of the ``smp_ready`` register, which feeds that register alone, and a kept buffer, which roots the rest of the port domain on separate branches, each behind its own test clock mux. Beside the pad, two muxes feed the ingest's FIFO write side and its input registers, and a second kept buffer starts the trunk to the east edge. There, beside the ``out_clk`` pad, the trunk feeds the muxes of the egress's FIFO read side, its output registers and ``out_clk``. The input registers and the ``smp_ready`` register thus see a short branch from the pad rather than the latency of the whole domain's tree, which input hold and the ``smp_ready`` round trip cannot afford. The ``smp_ready`` flip-flop and the ``tdo`` flip-flop are offset registers in the timing setup, clocked from their pad clocks on branches of their own with no clock buffer, because their round trips leave no room for a clock tree.

Resets
------

The part has two reset pins (``rst_n`` and ``trst_n``) and two internal clears (``CTRL.soft_reset`` and the hold during an MBIST run). Each one's effect is described for the case where it is asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_n`` low
     - core domain and port domain: every control register, both FIFOs, the SPI registers and counters, the MBIST engine and any start request held by the TAP
     - SRAM contents (treated as empty), TAP
     - 40 ns
   * - ``trst_n`` low
     - TAP controller, instruction register (to IDCODE), ``test_mode``, boundary update stage, the MBIST request (a run in progress continues)
     - core and port domains
     - 50 ns
   * - ``CTRL.soft_reset``
     - coding pipeline: ingest, sequencer, lanes, stream buffer, egress, both sides of both FIFOs
     - SPI registers, counters, TAP
     - self-timed
   * - MBIST run
     - the same as ``CTRL.soft_reset``, for the whole run, which a soft reset does not interrupt
     - SPI registers, counters, TAP
     - run length

``rst_n`` asserts asynchronously in both the core and the port domain, and each domain leaves reset on its own clock through a two-stage synchronizer, at the latest on the third rising edge of that clock after ``rst_n`` rises. The two domains therefore enter reset together but can leave it apart. If smp_clk is stopped, the port domain stays in reset while the core domain runs alone: ``smp_ready`` and ``out_valid`` stay low, and the SPI and the TAP work. If core_clk is stopped, the port domain leaves reset but ``smp_ready`` stays low until the core domain is out of reset and the soft-reset handshake of the ingest and the egress has completed. The minimum low time of 40 ns is four smp_clk periods. Every control flip-flop has an asynchronous reset, so the length is set by the reset pad and its buffer tree and leaves a wide margin over the flip-flops' minimum pulse width. No port accepts a transfer while the logic behind it is in reset.

``trst_n`` resets the TAP alone and asynchronously. Leaving SCAN_MODE or EXTEST this way returns the pins to their functional use. Its minimum low time is one TCK period. The TAP can also be reset by five rising TCK edges with ``tms`` high, as IEEE 1149.1 clause 6 provides.

``CTRL.soft_reset`` is a self-clearing register bit. The ingest and the egress carry it into their smp_clk sides by a request and acknowledge handshake through two-stage synchronizers, and ``smp_ready`` and ``out_valid`` stay low until the handshake has completed. The same handshake runs once after each ``rst_n``, and with both clocks at their nominal frequencies ``smp_ready`` rises within 16 smp_clk cycles after ``rst_n`` rises. After a soft reset or an MBIST run the lanes are clocked for 32 cycles with no pair presented, so that an interrupted sweep drains, because the lanes have no clear input of their own. The stream state that such a sweep leaves in the lane (pending bytes, loop states and running lengths) is dropped by the first pair of the next sweep, which restarts every stream unit from the state that a completed sweep leaves. A frame on the output port is cut short by a soft reset, and a block in the ingest is discarded. The next beat that the part accepts is taken as a header.

SPI register map
----------------

The SPI slave (mode 0, at most 10 MHz) is sampled in core_clk through two-stage synchronizers, so it sees each SCLK edge two to four core cycles late. Its MISO output therefore changes after the rising edge of SCLK instead of the falling edge, and a master sampling on the next rising edge still has more than half a period of setup. The slave has 16-bit registers at 7-bit addresses, whose fields, reset values and frame timing are given in the interface reference.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 54

   * - Address
     - Register
     - Access
     - Content
   * - 0x00
     - ID
     - RO
     - 0x4854
   * - 0x01
     - CTRL
     - RW
     - lane clock gating enable, soft reset
   * - 0x02
     - STATUS
     - RO
     - ingest, coder, egress and MBIST busy flags
   * - 0x03
     - BLOCKS_IN
     - RO
     - headers accepted
   * - 0x04
     - BLOCKS_OUT
     - RO
     - frames sent
   * - 0x05
     - REJECTED
     - RO
     - rejected headers
   * - 0x06
     - LAST_LENGTH
     - RO
     - length of the last frame sent
   * - 0x07
     - LAST_STATUS
     - RO
     - second header beat of the last frame sent
   * - 0x08
     - MAX_CYCLES
     - RO
     - largest block cycle count since reset
   * - 0x09
     - STALL_CYCLES
     - RO
     - smp_clk cycles in which a beat waited for ``smp_ready``
   * - 0x0A
     - SCRATCH
     - RW
     - free for the host

Test access port
----------------

The TAP (``hte_tap``) follows IEEE 1149.1 in its controller (clause 6), instruction register (clause 7), bypass register (clause 10), boundary-scan register (clause 11) and device identification register (clause 12), with the one departure described below. The instruction register is 4 bits wide and resets to IDCODE.

.. list-table::
   :header-rows: 1
   :widths: 12 22 24 42

   * - IR
     - Instruction
     - Data register
     - Effect
   * - 0000
     - EXTEST
     - boundary register
     - output pads driven from the update stage
   * - 0001
     - IDCODE
     - 32-bit identification
     - none
   * - 0010
     - SAMPLE/PRELOAD
     - boundary register
     - none
   * - 0100
     - SCAN_MODE
     - bypass bit
     - ``test_mode`` is 1 while this instruction is held
   * - 0101
     - MBIST
     - MBIST register, ``SRAMS + 2`` bits (11)
     - Update-DR with bit 0 set starts a run
   * - 1111
     - BYPASS
     - bypass bit
     - none

Every other code selects BYPASS. The instruction register captures 0001 in Capture-IR. Outside Shift-IR and Shift-DR the ``tdo`` pad is driven to 0, since it is an output-only pad and has no high-impedance state. The IDCODE is 0x04854001: version 0, part number 0x4854, manufacturer field 0 because the part has no JEDEC code, and bit 0 set as the standard requires.

The boundary register has one cell for every signal pad except the five TAP pads, that is 39 input cells and 20 output cells. Input cells capture the pad. Output cells (``smp_ready``, ``out_clk``, ``out_valid``, ``out_data[15:0]``, ``spi_miso``) capture the core's value and have an update stage, which drives the pad under EXTEST. The order of the cells is given in the interface reference.

TDO departure
~~~~~~~~~~~~~

IEEE 1149.1 clause 4.5 changes TDO on the falling edge of TCK. From that edge the 40% budget leaves ``25 - 20 - 1.5 = 3.5 ns``, while the tck input pad, a flip-flop and the 16 mA output pad into 5 pF take about 4.5 to 4.9 ns at the slow corner with OCV, so no falling-edge design meets it. The TDO register is therefore loaded on the rising edge of TCK with the bit that the standard presents after the following falling edge. A tester or a next device in the chain that samples on rising TCK sees the bit sequence of the standard, with a full period of budget instead of half.

After rising TCK the previous TDO bit stays valid for the output hold time of the tdo path, the minimum delay from the ``tck`` pad to the ``tdo`` pad at the fast corner. A device that samples TDO on the same rising edge needs a hold time below this figure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Corner
     - Value
   * - TDO output hold after rising TCK (tdo path clock-to-output minimum)
     - fast_1p32V_m40C, minimum RC, 5 pF
     - to be filled from the sign-off run (runs/)

Memory BIST
-----------

The MBIST engine (``hte_mbist``) runs March C- at core speed over the nine SRAMs, one at a time, through each wrapper's BIST port, in the order of the fail bits: the four sample SRAMs, the two MagSgn SRAMs, the two MEL/VLC SRAMs and the row store of each lane. The elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and up(r0). The data backgrounds are all zeros and all ones. Each wrapper registers the engine's bus in flip-flops beside its macro (``bist_*_q``), which alone drive the macro's BIST pins, so a BIST operation reaches the macro one cycle after the engine issues it. The collar compares the word read in the previous cycle with the expected value, which the engine delays by the same cycle, and keeps a sticky fail bit. The TAP's MBIST instruction starts a run and reads back the running and done flags and one fail bit per SRAM. While the engine runs the coding pipeline is held as in a soft reset and ``smp_ready`` is low, so a run must only be started while the part is idle.

The macros allow no read or write in the cycle before and the cycle after a change of ``BIST_EN``. A run therefore passes through five phases, and ``running`` is 1 from the start of the first to the end of the last.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Phase
     - Cycles
     - ``BIST_EN``
     - Purpose
   * - settle
     - 32
     - 0
     - the held pipeline ends its SRAM accesses, including a sweep cut short by the start (the lanes' flush length)
   * - enter
     - 2
     - 1
     - no access
   * - test
     - 38,400
     - 1
     - March C-
   * - leave
     - 2
     - 1
     - no access
   * - exit
     - 4
     - 0
     - no access, and the collars finish their last compares before ``done`` rises

The wrapper stage delays ``BIST_EN`` and the BIST accesses alike. At every macro the functional and BIST enables of each port (``A_MEN``, ``A_BIST_MEN`` and, on the row store, ``B_MEN`` and ``B_BIST_MEN``) are thus all low on the two rising edges before and the two rising edges after each change of ``BIST_EN``. The pipeline resumes only after ``running`` falls, two cycles after the last change at the macros.

March C- takes ten operations per word, ``10 x (6 x 512 + 3 x 256) = 38,400`` cycles, and a run holds ``running`` at 1 for 38,440 core cycles, which is 0.33 ms at 118 MHz.

The engine starts on a rising edge of the synchronized TAP request and acknowledges the request while it is high. After reset the synchronizer reads 0 for two cycles whatever the TAP holds, so the engine counts the request as already high until then. A request that the TAP loaded while ``rst_n`` was low is therefore acknowledged and dropped and starts no run. ``CTRL.soft_reset`` does not reach the engine. A soft reset written during a run leaves the run and its fail bits as they would be without it, and its clear of the pipeline is contained in the hold of the run.

Scan
----

The TAP's SCAN_MODE instruction sets ``test_mode``. In test mode ``smp_valid`` is ``scan_en``, ``smp_data[7:0]`` are the eight scan inputs and ``out_data[7:0]`` the eight scan outputs. Every flip-flop of the port domain, the ``smp_ready`` offset register included, takes its group's clock through a test clock mux, and all resets are taken from ``rst_n`` directly, so no register takes smp_clk in test mode. The only unscanned registers are the TAP flip-flops, the shift phase counter, the first stages of the reset synchronizers and the ``smp_ready`` register. ``smp_ready`` loads from the group-2 port logic at every group-2 clock edge. Its value in shift mode follows the scan data and carries no meaning, and in capture it is captured with group 2. Its pin is timed against ``shift_clk2`` in shift mode and against core_clk in capture.

.. list-table::
   :header-rows: 1
   :widths: 10 50 12 28

   * - Group
     - Units (LANES = 1)
     - Chains
     - Region
   * - 0
     - lane 0 front (quantizer to MEL symbols) and its row store
     - 2
     - south centre
   * - 1
     - lane 0 streams (MEL coder, VLC and MagSgn packers)
     - 2
     - north centre
   * - 2
     - ingest, sample buffer, sequencer, clock and reset logic
     - 2
     - west
   * - 3
     - stream buffer, egress, SPI, MBIST
     - 2
     - east and north

The groups are regions of the floorplan, with flip-flop counts within 15% of each other where the units allow. Lanes are split between groups 0 and 1 by pipeline stage. The front of lane k is on group ``k mod 2``, and so are its streams, except that the streams of the last lane go to the other group when ``LANES`` is odd. No group is empty at any value of ``LANES``, and clock gates 0 and 1 both follow the lane enables of the stages behind them. The chains are stitched by placement after global placement, two per group, and no chain crosses a group or ends on a synchronizer's first stage. Chain c runs from ``smp_data[c]`` to ``out_data[c]``, and group g holds chains 2g and 2g+1. Chain lengths within a group differ by at most one flip-flop.

In test mode ``out_data[c]`` shows the last flip-flop of chain c. Not every flip-flop has a reset, so the eight scan outputs are undefined after ``rst_n`` until the chains have been shifted. The output pins above them keep their functional drivers (``out_data[15:8]`` and ``out_valid`` from the egress's output registers, ``smp_ready`` from its offset register, ``spi_miso`` from the SPI slave), and all of them are 0 while ``rst_n`` is low. While shifting, those registers hold scan data, so the output port carries no frame in test mode. The RTL ties the scan outputs to 0, because the chains exist only in the netlist after scan stitching.

At ``LANES`` = 1 the groups hold 1,195, 2,034, 1,873 and 1,751 scan flip-flops, so group 0 is 41% below group 1 and the 15% balance is not met. Gates 0 and 1 close in func mode while the lane is idle, so only the lane's 3,229 flip-flops can be clocked by them, and the 3,624 flip-flops of the units that must keep running (FIFOs, sample and stream buffers, sequencer, egress, SPI, MBIST) share gates 2 and 3. Halved exactly, the lane groups would still be 11% below the others. The lane is divided at its module boundaries, with the front and the row store on group 0 and every stream packer on group 1. The longest chain sets the test time, because each group shifts on one pad cycle in four. Loading a pattern takes 4 x 1,017 = 4,068 pad cycles (40.7 us at 100 MHz), against 4 x 857 = 3,428 (34.3 us) with equal chains, so shift takes 19% longer than with balanced groups.

Shift
~~~~~

In shift mode the core_clk pad runs at 100 MHz and a 2-bit phase counter, clocked by the ungated core_clk, opens one group clock gate per pad cycle. The counter is held at 0 while ``scan_en`` is low and counts while it is high, so the first pad cycle with ``scan_en`` high shifts group 0, and group g shifts on pad cycles ``4m + g`` after that. Each group therefore shifts at 25 MHz (``shift_clk0`` to ``shift_clk3``), and only a quarter of the flip-flops switch on any edge. Each scan input is timed against the shift clock of its group.

Capture
~~~~~~~

In capture mode (``test_mode`` set, ``scan_en`` low) core_clk runs at 25 MHz and all four gates are open, so all groups capture on the same edge.

Floorplan
---------

The die is square with 21 pads per edge, a seal ring and fill. The core's area is the placed cell area and the 1.10 mm\ :sup:`2` of SRAMs at 52% utilization, which sets the pad ring at RTL freeze. The macros stand in two bands with their pin edges facing each other across channels of 60 to 100 um, where the capture and write registers sit.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Content
   * - west band
     - sample half 0 (even, odd) and half 1 (even, odd), rotated a quarter turn, as two face-to-face pairs stacked north and south. The half select and the ingest's write logic sit in the gap between the pairs, and the 128-bit read bus runs east through it.
   * - centre
     - lane 0 front in the south half (group 0) and lane 0 streams in the north half (group 1), with the sequencer between them on the read bus
   * - north and south edges of the centre
     - row store of lane 0 along the south edge with its pins facing north, next to the lane front that reads and writes it
   * - east band
     - MagSgn pair, rotated like the west band, face to face in the south-east next to lane 0, and the MEL/VLC pair face to face north of it. The egress sits in the gap between them.
   * - port strips
     - at least 60 um of rows between the macros and the west, south and east core edges, holding each pad's port register
   * - north strip
     - TAP, SPI and the MBIST engine near their pads, and the clock root at the north-west

Macro halos are at least 20 um, and soft blockages keep the channels at the mouths of the face-to-face pairs free of logic. Signals use Metal1 to Metal5.

Power grid
~~~~~~~~~~

The core grid uses Metal5, TopMetal1 and TopMetal2, with a core ring on TopMetal1 and TopMetal2 fed by the six core supply pairs. The supply pins of each SRAM (``VDD!``, ``VDDARRAY!``, ``VSS!``) are Metal4 stripes across the macro. On the unrotated row store they run north-south and horizontal Metal5 straps cross them. On the rotated macros they run east-west, parallel to Metal5, so Metal5 straps lie on top of them, joined by vias along their length, and the core's TopMetal1 straps pick those up where they cross. The power grid script chooses each macro's grid by its orientation. Supply enters mostly on the north, while the lane draws its current in the centre and south, so the TopMetal2 straps run east-west across the lane and the west, south and east supply pairs feed them as well.

Sizes and margins
-----------------

Core side
~~~~~~~~~

The SRAM area at ``LANES = 1`` is

``6 x 784.48 x 191.34 + 2 x 416.64 x 118.78 + 1 x 702.83 x 136.97 = 1,095,858 um2``

from the macros' LEF sizes, and each further lane adds a row store of 96,267 um\ :sup:`2`. At 52% utilization the core side is ``sqrt((A_cells + A_SRAM) / 0.52)``. The architecture assumed 30,000 cells and two lanes, which gave about 1.86 mm, or 0.61 mm\ :sup:`2` of standard cells at about 20 um\ :sup:`2` per cell. At the same average the 51,660 logic cells of ``LANES = 1`` would take about 1.04 mm\ :sup:`2` and need a side of about 2.03 mm. This is an estimate. The placed cell area of the synthesized netlist replaces it at RTL freeze and sets the core side and the pad ring, and the run that measures it is recorded under ``runs/``.

The RTL is frozen at commit 55c296c. Its netlist, with scan flip-flops in place of plain ones and without the synthesis buffers, holds 871,420 um\ :sup:`2` of standard cells at the floorplan (``scripts/utilization.py`` on run p), so

``side = sqrt((871,420 + 1,095,858) / 0.52) = 1,945 um``

The core is 1,944 um a side (52.1% measured), snapped to the site grid, and the die is 2,646 um a side with its 84-pad ring. Later RTL changes need a reason from a report, a review or a failing test, and come as ECOs on the routed database.

Each side of the die adds 337.5 um to the core: 70 um of seal ring, 70 um of bond pads, the 180 um pad cells and 17.5 um for the core ring. A 1.86 mm core gives a die of 2.54 mm a side after the core is snapped to the site grid, and a 2.03 mm core about 2.70 mm. The 21 pads of an edge take 1,680 um, so the pad ring has room for either.

The tightest row across the core is the south one: the west strip, the lower sample pair, the row store of lane 0, the MagSgn pair and the east strip. With 80 um channels it is ``60 + (191.34 + 80 + 191.34) + 702.83 + (191.34 + 80 + 191.34) + 60 = 1,748 um``, or 1,868 um with 20 um halos on both sides of each band, which exceeds a 1,860 um core by 8 um. The channels therefore take what the core side leaves:

``channel = (side - 2 x (60 + 20) - 4 x 191.34 - 4 x 20 - 702.83) / 2``

which is 75.84 um at a 1.86 mm core after snapping to the 0.48 um site grid, and reaches the cap of 100 um at about 2.0 mm. Below 60 um the row store must be turned instead. The utilization is never changed to make the row fit.

Block cycles
~~~~~~~~~~~~

A 64x64 block takes ``3 x 512 = 1,536`` cycles of sweeps, plus the gaps between sweeps and the MagSgn write stalls of sweep 3, at most 2,200 cycles (18.64 us) counted from the first read of sweep 1 to the last MagSgn write of sweep 3. The port delivers a 64x64 block as 2,049 beats (20.49 us), which is 2,418 core cycles. The MagSgn write stalls of a 4,094-byte segment are 256 to 271 cycles in the worst case, which leaves about 390 cycles for the gaps between sweeps and the selection.

Egress bandwidth and the segment cap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame needs ``2 + ceil(L/2)`` beats. For sustained operation at one 64x64 block per 2,049 port beats this must not exceed 2,049, which gives ``L <= 4094``. The selection caps each segment at that length, so sustained 64x64 operation holds for every budget. With a budget of 5,000 bytes and no cap, a dense block would need 2,502 beats (25.0 us) and the backlog would grow by 4.5 us a block. A block smaller than 64x64 can need more output beats than it took to arrive. The egress then falls behind, sweep 3 waits for a MagSgn half, and ``smp_ready`` falls until the egress has caught up.

MEL/VLC buffer
~~~~~~~~~~~~~~

A 64x64 block has 1,024 quads. When each quad holds one sample of magnitude 24 at the base plane, MEL and VLC together need at least ``1,008 x 10 / 8 = 1,260`` bytes while the whole segment is about 2,830 bytes. A MEL/VLC buffer of 1,024 bytes would refuse an ordinary candidate, so the two 256x32 SRAMs form one 2,048-byte buffer filled from both ends. A candidate whose MEL and VLC part exceeds 2,048 bytes is not selected, and a coarser candidate is taken instead.

SRAM read paths
~~~~~~~~~~~~~~~

The read time is the macro's clock-to-``DOUT`` delay at slow_1p08V_125C from its Liberty, over the whole range of clock slew and output load in its tables, rising and falling. The margin is what is left of the period after 3% setup uncertainty (0.254 ns), 5% late derate on the read and a capture flip-flop setup of about 0.2 ns, before clock skew and wire.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Macro
     - Read (ns)
     - Read with 5% derate (ns)
     - Margin (ns)
   * - 1P 512x64
     - 6.31 to 6.73
     - 6.62 to 7.06
     - 0.96 to 1.40
   * - 1P 256x32
     - 5.02 to 5.44
     - 5.27 to 5.71
     - 2.31 to 2.75
   * - 2P 256x32
     - 5.15 to 5.57
     - 5.40 to 5.85
     - 2.18 to 2.62

At the slowest point of its table the 512x64 read leaves 0.96 ns for clock skew (at most 0.6 ns) and the wire to the capture flip-flop. There is no room for logic in front of the capture register, so it is placed at the pin edge.

Port paths
~~~~~~~~~~

The ``smp_ready`` round trip runs from the smp_clk pad through the offset register's test clock mux and the register to the 16 mA output pad into 5 pF. With an output delay of 4.5 ns and 0.3 ns uncertainty it must finish within 5.2 ns, and it is estimated at 4.4 to 5.0 ns. The data inputs have 10 - 4.0 - 0.3 = 5.7 ns from the pad to the port register in the strip. The ``out_clk`` echo has about -0.4 ns of hold at the fast corner from the difference between the pads' rise and fall delays, and small hold delays are added for it. Input hold with a minimum input delay of 0.0 ns takes about 1.7 ns of delay cells on each of the 34 port inputs.

IR drop
~~~~~~~

The limit is 2% static drop per rail at 1.25 times each mode's workload power. Drop scales with current, so the limit at the workload power itself is ``2% / 1.25 = 1.6%``, which is 19.2 mV at the nominal 1.20 V. hte_chip is one flat level, so it takes the whole limit. The functional workload is the testbench's sustained run and the shift workload is its scan shift run on the final netlist, each with its own mode's constraints.

The grid is sized from that limit and from the Metal5 tracks that it leaves to signals. Without Metal5 straps, run m3's grid (Metal1 rails joined straight to TopMetal1 straps 4 um wide every 75.6 um, TopMetal2 straps 6 um wide every 75.6 um) dropped 0.54% on VDD and 0.62% on VSS at the functional workload's 91.7 mW, a third of the limit. The drop is set by the Metal1 rails and their stacked vias between the TopMetal1 straps, which Metal5 straps cannot shorten, since Metal5 runs parallel to the rails. The core's Metal5 straps are therefore sized for the routing they leave: 2.0 um wide every 75.6 um, midway between the TopMetal2 straps, they take 2.0 + 2 x 0.21 um of every 75.6 um, or 3.2% of the core's Metal5 tracks, and tie the TopMetal1 straps together where those are cut by the turned macros. Over a turned SRAM, Metal5 straps lie on the macro's own Metal4 supply stripes, four pairs in each half of the macro, 44.96 um apart. At the macro's supply current (4.4 mW for all nine SRAMs in run n1) they are far from any limit, and they take about 14% of the Metal5 tracks over the macro, against all of them with the via stacks of run m3 (``runs/r10_routing_resource.rst``).

Budgets and measured figures
----------------------------

The measured figures come from the runs recorded under ``runs/`` and are not repeated here.

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - Item
     - Budget
     - Measured in
   * - cells
     - ceiling 60,000 (51,660 logic cells at the first synthesis with LANES = 1)
     - synthesis run
   * - setup at the slow corner
     - met in every mode with scan flip-flops, clock gates, 5% OCV and uncertainty
     - sign-off run
   * - hold buffers
     - under 10% of cell area
     - sign-off run
   * - block cycles
     - at most 2,200 (``FIGURE block_cycles``)
     - testbench run ``workload``
   * - ingest stalls in the sustained run
     - none (``FIGURE ingest_stall_cycles``)
     - testbench run ``workload``
   * - clock insertion and skew
     - at most 3.5 ns and 0.6 ns
     - clock tree run
   * - static IR drop at workload power
     - at most 1.6% per rail, func and shift
     - sign-off run
   * - scan
     - 8 chains, 2 per group
     - scan stitch run
   * - routing
     - Metal1 to Metal5, no signal above Metal5
     - routing run
