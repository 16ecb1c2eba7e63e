hte_chip interface
==================

This reference gives what is seen at the pins and in the registers of hte_chip, with the outcome wherever two requests meet on one address or resource. The architecture and the reasons behind the figures are in the hte_chip specification. A signal named here is a top-level port of ``hte_chip`` unless a register is named.

Pins
----

The part has 64 signal pads. Inputs use the ``sg13g2_IOPadIn`` cell and outputs the ``sg13g2_IOPadOut16mA`` cell. The outputs are designed for a 5 pF board load. The pad positions are given in the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 14 52

   * - Port
     - Dir
     - Edge
     - Clock
     - Function (test mode use in parentheses)
   * - core_clk
     - in
     - west
     - own
     - core clock, 118 MHz (25 to 100 MHz in scan). With ``smp_clk`` at 100 MHz, frames were found correct at 90.9, 100 and 118 MHz, and the sustained rate holds from 105 to 118 MHz (integration notes, Clocks).
   * - rst_n
     - in
     - west
     - async
     - chip reset, low active
   * - smp_clk
     - in
     - west
     - own
     - sample and output port clock from the FPGA, 100 MHz (the only frequency run)
   * - smp_valid
     - in
     - west
     - smp_clk
     - a beat is offered (``scan_en``)
   * - smp_ready
     - out
     - west
     - smp_clk
     - the part takes a beat on this edge
   * - smp_data[31:0]
     - in
     - west, south
     - smp_clk
     - header or two samples (``smp_data[7:0]`` are scan inputs 0 to 7)
   * - out_clk
     - out
     - east
     - smp_clk
     - echo of smp_clk for the output port
   * - out_valid
     - out
     - east
     - out_clk
     - ``out_data`` carries a frame beat
   * - out_data[15:0]
     - out
     - east
     - out_clk
     - frame beat (``out_data[7:0]`` are scan outputs 0 to 7)
   * - spi_sclk
     - in
     - north
     - sampled
     - SPI clock, at most 10 MHz
   * - spi_cs_n
     - in
     - north
     - sampled
     - SPI select, low active
   * - spi_mosi
     - in
     - north
     - sampled
     - SPI data in
   * - spi_miso
     - out
     - north
     - core_clk
     - SPI data out
   * - tck
     - in
     - north
     - own
     - TAP clock, at most 20 MHz
   * - tms
     - in
     - north
     - tck
     - TAP mode select
   * - tdi
     - in
     - north
     - tck
     - TAP data in
   * - tdo
     - out
     - north
     - tck
     - TAP data out, changes after rising TCK
   * - trst_n
     - in
     - north
     - async
     - TAP reset, low active

Sample port
-----------

Transfers
~~~~~~~~~

A beat is transferred on a rising edge of ``smp_clk`` at which ``smp_valid`` and ``smp_ready`` are both 1 at the pins. A beat offered while ``smp_ready`` is 0 is not taken, and the FPGA offers it again. ``smp_valid`` may fall at any edge, and no beat is taken then.

``smp_ready`` is a register clocked by ``smp_clk``. The beat FIFO holds 16 beats, and ``smp_ready`` is 1 only while at most 12 entries are in use or committed, so four entries of skid remain. It is 0 while the port domain or the core domain is in reset, during a soft reset, during an MBIST run, and until the clear handshake after each of these has completed. With both clocks at their nominal frequencies it rises within 16 smp_clk cycles after ``rst_n`` rises.

Block format
~~~~~~~~~~~~

A block is one header beat followed by ``ceil(W x H / 2)`` sample beats, with no gap required between blocks. The header and sample layouts are those of the specification (Header beat). In short, the header holds ``W - 1`` in bits 9:0, ``H - 1`` in bits 17:10, the base plane in bits 21:18 and the budget field B in bits 31:22, and the budget is ``4 x (B + 1)`` bytes. Beat i carries sample 2i in bits 15:0 and sample 2i+1 in bits 31:16, in raster order. When ``W x H`` is odd the upper half of the last beat is ignored.

A header with ``W < 16``, with base plane 15, or with ``ceil(W/4) x ceil(H/2) > 512`` is rejected. Its ``ceil(W x H / 2)`` sample beats are taken and discarded, and its frame (length 0, rejected flag) leaves in block order. The next beat after the last sample beat of a block is always taken as a header.

Timing
~~~~~~

``smp_data`` and ``smp_valid`` may change from 0.0 ns to 4.0 ns after a rising edge of ``smp_clk`` at the pins and are captured on the next rising edge. ``smp_ready`` is valid at the pin at least 4.5 ns before the next rising edge of ``smp_clk``, and it does not change earlier than 0.0 ns after the edge that launched it.

Output port
-----------

Framing
~~~~~~~

Every block, rejected or not, produces one frame, and frames leave in the order in which their headers arrived. ``out_valid`` is 1 in every ``out_clk`` cycle that carries a beat. It may fall between the beats of a frame, and beats are never repeated. While ``out_valid`` is 0, ``out_data`` keeps the last beat sent (0 after ``rst_n``, unchanged by a soft reset or an MBIST run). The port has no back-pressure, so the receiver must take a beat in every cycle at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Beat
     - ``out_data[15:0]``
   * - 0
     - segment length L in bytes, 0 to 4,094
   * - 1
     - bits 4:0 coded plane, bit 5 empty, bit 6 rejected, bits 15:7 zero
   * - 2 to ``1 + ceil(L/2)``
     - beat ``2 + i`` holds segment byte 2i in bits 7:0 and byte 2i + 1 in bits 15:8, and the upper byte of the last beat is 0 when L is odd

A coded frame has flags 0 and L of at least 2, because the Scup field takes its last two bytes. An empty frame (no candidate met the caps) has L = 0, plane 0 and bit 5 set. A rejected frame has L = 0, plane 0 and bit 6 set. Frames with L = 0 have exactly two beats.

The segment is a complete HT cleanup segment of Rec. ITU-T T.814 | ISO/IEC 15444-15, clause 7, for the block at the coded plane, with its Scup field in the last two bytes. Where the standard's CxtVLC table offers several codewords for a quad, the coder takes the one whose e_k has the most bits set. It is at most ``min(budget, 4094)`` bytes long, and its MEL and VLC part is at most 2,048 bytes. Of the two candidates ``base`` and ``base + 1`` the coded plane is the smaller one that meets both limits.

Timing
~~~~~~

``out_clk`` is the ``smp_clk`` pad signal passed to the ``out_clk`` pad. ``out_valid`` and ``out_data`` are launched by the same rising edge of ``smp_clk`` and change after the matching rising edge of ``out_clk``. The receiver captures them on the next rising edge of ``out_clk``. They are valid at least 4.5 ns before that edge and change no earlier than 0.0 ns after it.

SPI port
--------

Frames
~~~~~~

The SPI slave works in mode 0 at up to 10 MHz. Its pins are sampled in core_clk through two-stage synchronizers, so each edge is seen two to four core_clk cycles late. A frame is the time during which ``spi_cs_n`` is low, and it consists of 24 bits, most significant first, taken on rising edges of ``spi_sclk``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rising edge
     - ``spi_mosi``
   * - 1
     - 1 for a read, 0 for a write
   * - 2 to 8
     - register address, bit 6 first
   * - 9 to 24
     - write data, bit 15 first (ignored in a read)

A write takes effect when the 24th rising edge is seen. A frame cut short by ``spi_cs_n`` rising before its 24th edge writes nothing. Edges after the 24th are ignored until ``spi_cs_n`` rises.

For a read the register is sampled when the 8th rising edge is seen, so the 16 bits returned belong to one value even if the register changes during the frame. ``spi_miso`` changes after each rising edge, not after the falling edge. It carries bit 15 of the read data after the 8th rising edge, bit 14 after the 9th, and so on, so a master that samples on rising edges reads bit 15 at edge 9 and bit 0 at edge 24. ``spi_miso`` is 0 during the command bits, after the 24th edge, in a write frame and while ``spi_cs_n`` is high.

Timing
~~~~~~

The limits follow from the core_clk sampling and are met at 10 MHz with the 45% budgets of the specification, with ``core_clk`` at 118 MHz.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Parameter
     - Min
     - Max
   * - ``spi_sclk`` period
     - 100 ns
     -
   * - ``spi_sclk`` high time, low time
     - 20 ns
     -
   * - ``spi_cs_n`` fall to first rising ``spi_sclk``
     - 20 ns
     -
   * - 24th rising ``spi_sclk`` to ``spi_cs_n`` rise
     - 20 ns
     -
   * - ``spi_cs_n`` high between frames
     - 20 ns
     -
   * - ``spi_mosi`` setup before rising ``spi_sclk``
     - 5 ns
     -
   * - ``spi_mosi`` hold after rising ``spi_sclk``
     - 20 ns
     -
   * - rising ``spi_sclk`` to ``spi_miso`` valid
     -
     - 45 ns
   * - rising ``spi_sclk`` to ``spi_miso`` change
     - 2 core_clk periods (16.9 ns)
     -

The design needs at most four core_clk periods and the output pad from a rising edge to a valid ``spi_miso`` (about 38 ns), inside the 45 ns that the 45% budget allows. A master that samples ``spi_miso`` on the next rising edge at 10 MHz therefore has at least 55 ns of setup and 16.9 ns of hold.

Registers
~~~~~~~~~

Registers are 16 bits wide. Bits not listed read 0 and ignore writes. Addresses 0x0B to 0x7F read 0, and writes to them or to read-only registers are ignored. All registers take their reset values when ``rst_n`` is low. A soft reset or an MBIST run changes none of them except through the status inputs.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 8 10 50

   * - Addr
     - Register
     - Bits
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - 15:0
     - RO
     - 0x4854
     - part number
   * - 0x01
     - CTRL
     - 0
     - RW
     - 1
     - ``gate_en``. With 1 clock gates 0 and 1 close while the lane is idle, and with 0 they stay open.
   * -
     -
     - 1
     - W
     - 0
     - ``soft_reset``. Writing 1 starts a soft reset. The bit clears itself and reads 0.
   * - 0x02
     - STATUS
     - 0
     - RO
     - 0
     - ingest busy, 1 while a header or samples are being taken or the beat FIFO is not empty
   * -
     -
     - 1
     - RO
     - 0
     - coder busy, 1 while a sweep, a selection or a segment copy is in progress
   * -
     -
     - 2
     - RO
     - 0
     - egress busy, 1 while a frame is being sent or waits in the egress
   * -
     -
     - 3
     - RO
     - 0
     - MBIST running
   * - 0x03
     - BLOCKS_IN
     - 15:0
     - RO
     - 0
     - headers read by the ingest, rejected ones included, modulo 2\ :sup:`16`. A header still in the beat FIFO at a clear is not counted.
   * - 0x04
     - BLOCKS_OUT
     - 15:0
     - RO
     - 0
     - frames whose last beat has entered the egress FIFO, modulo 2\ :sup:`16`
   * - 0x05
     - REJECTED
     - 15:0
     - RO
     - 0
     - rejected headers read by the ingest, modulo 2\ :sup:`16`. A header still in the beat FIFO at a clear is not counted.
   * - 0x06
     - LAST_LENGTH
     - 15:0
     - RO
     - 0
     - beat 0 (length) of the last frame sent
   * - 0x07
     - LAST_STATUS
     - 15:0
     - RO
     - 0
     - beat 1 (plane and flags) of the last frame sent
   * - 0x08
     - MAX_CYCLES
     - 15:0
     - RO
     - 0
     - largest block cycle count of a coded block since reset, from the first read of sweep 1 to the last MagSgn write of sweep 3, saturating at 0xFFFF
   * - 0x09
     - STALL_CYCLES
     - 15:0
     - RO
     - 0
     - smp_clk cycles with ``smp_valid`` 1 and ``smp_ready`` 0, not counting the cycles from the port side's entry into a clear (``rst_n``, a soft reset or an MBIST run) until ``smp_ready`` is next 1, saturating at 0xFFFF
   * - 0x0A
     - SCRATCH
     - 15:0
     - RW
     - 0
     - free for the host

BLOCKS_OUT, LAST_LENGTH and LAST_STATUS change when the last beat of a frame enters the egress FIFO, a few smp_clk cycles before it appears at the pins. A frame that a soft reset or an MBIST start then cuts is counted although it does not leave in full. STALL_CYCLES is counted in the smp_clk domain and reaches the register a few core_clk cycles later. Empty and rejected blocks have no sweep 3 and do not enter MAX_CYCLES.

Test access port
----------------

Signals and timing
~~~~~~~~~~~~~~~~~~

The TAP runs at up to 20 MHz. ``tms`` and ``tdi`` may change from 0 ns to 20 ns (40% of the period) after a rising edge of ``tck`` and are captured on the next rising edge.

``tdo`` is a register clocked on rising ``tck``. In Shift-IR and Shift-DR it is loaded on each rising edge with the bit that IEEE 1149.1 (clause 4.5) would drive after the following falling edge, so a device that samples on rising TCK sees the sequence of the standard one half period earlier and keeps a whole period for its setup. ``tdo`` is valid at the pin at least 20 ns (40% of the period) before the rising edge that follows its launching edge. Outside the shift states ``tdo`` is driven to 0. It is never placed in high impedance, because the pad is an output-only cell. The hold time that ``tdo`` offers after rising TCK is given in the specification (TDO departure).

Instructions and data registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The instruction register is 4 bits wide, captures 0001 in Capture-IR, and takes the shifted value on the falling edge of ``tck`` in Update-IR. Test-Logic-Reset selects IDCODE on the falling edge of ``tck`` in that state, and ``trst_n`` selects it at once. All data registers shift from TDI towards TDO, bit 0 leaving first.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - IR
     - Instruction
     - Length
     - Capture-DR and Update-DR
   * - 0000
     - EXTEST
     - 59
     - captures the boundary cells. Update-DR loads the output cells' update stage, which drives the output pads while EXTEST is held.
   * - 0001
     - IDCODE
     - 32
     - captures 0x04854001
   * - 0010
     - SAMPLE/PRELOAD
     - 59
     - captures the boundary cells. Update-DR loads the update stage without driving the pads.
   * - 0100
     - SCAN_MODE
     - 1
     - captures 0. ``test_mode`` is 1 from the falling edge of ``tck`` in Update-IR that loads this instruction until another instruction is loaded or the TAP is reset.
   * - 0101
     - MBIST
     - 11
     - captures ``{running, done, fail[8:0]}``, with ``fail[0]`` in bit 0. Update-DR with bit 0 set starts a run. The start is loaded on the rising edge of ``tck`` that leaves Update-DR.
   * - 1111
     - BYPASS
     - 1
     - captures 0

Every other instruction code selects the bypass register.

MBIST register
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bit
     - Content when captured
   * - 10
     - running
   * - 9
     - done, 1 when the last run has finished (cleared when a run starts)
   * - 8:0
     - fail bit of each SRAM, 1 if any compare of the last run failed: 0 to 3 sample h0 even, h0 odd, h1 even, h1 odd, 4 and 5 MagSgn h0 and h1, 6 and 7 MEL/VLC low and high, 8 row store of lane 0

The status bits reach the TAP through two-stage synchronizers in ``tck``, so they are two TCK cycles late. A start request is held until the core domain acknowledges it, and a new start is taken only after that acknowledgement has cleared again, about six TCK cycles later. A full DR scan of the MBIST register takes longer than that. A start while a run is in progress is ignored. A run holds ``running`` at 1 for 38,440 core_clk cycles.

A start loaded while ``rst_n`` is low, or before the second rising edge of ``core_clk`` after ``rst_n`` rises, is acknowledged and dropped, and no run starts. A start loaded after the fifth rising edge is taken. A start loaded in between may be dropped or taken. A soft reset does not reach the MBIST engine.

Boundary register
~~~~~~~~~~~~~~~~~

The boundary register has 59 cells, one for every signal pad except ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``, in the order of the pad ring. Bit 0 is nearest ``tdo`` and leaves first. Input cells capture the pad's input. Output cells (marked out) capture the value that the core drives towards the pad and have an update stage, loaded on the falling edge of ``tck`` in Update-DR. Under EXTEST the output pads, ``out_clk`` included, are driven from their update stages. The update stage is cleared by ``trst_n``. A TMS reset (Test-Logic-Reset) leaves it unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Cells
   * - 0, 1
     - ``core_clk``, ``rst_n``
   * - 2 to 15
     - ``smp_data[0]`` to ``smp_data[13]``
   * - 16
     - ``smp_valid``
   * - 17
     - ``smp_ready`` (out)
   * - 18
     - ``smp_clk``
   * - 19 to 36
     - ``smp_data[14]`` to ``smp_data[31]``
   * - 37 to 44
     - ``out_data[0]`` to ``out_data[7]`` (out)
   * - 45
     - ``out_clk`` (out, captures ``smp_clk``)
   * - 46
     - ``out_valid`` (out)
   * - 47 to 54
     - ``out_data[8]`` to ``out_data[15]`` (out)
   * - 55
     - ``spi_miso`` (out)
   * - 56, 57, 58
     - ``spi_mosi``, ``spi_cs_n``, ``spi_sclk``

Scan pins
---------

In test mode (SCAN_MODE held in the TAP) the pins change meaning as below. All resets in the core are then taken from ``rst_n`` directly.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Pin
     - Test mode use
   * - core_clk
     - shift at 100 MHz, capture at 25 MHz
   * - smp_valid
     - ``scan_en``: 1 to shift, 0 to capture
   * - smp_data[c], c = 0 to 7
     - scan input of chain c
   * - out_data[c], c = 0 to 7
     - scan output of chain c

Chains 2g and 2g+1 belong to scan group g. The phase counter is held at 0 while ``scan_en`` is 0. The first rising edge of ``core_clk`` at which ``scan_en`` is 1 shifts group 0, the next one group 1, and group g shifts on edges ``4m + g`` counted from that first edge. A capture cycle is a rising edge of ``core_clk`` with ``scan_en`` at 0, which clocks all four groups. When ``scan_en`` rises again, the next edge shifts group 0.

Each chain is timed against the shift clock of its group (``shift_clk0`` to ``shift_clk3``, 40 ns), whose edges are the pad edges of its group. The scan input of chain c may change from 0.0 ns to 4.0 ns after a shift edge of its group and is taken on the group's next shift edge, four pad cycles later. The scan output of chain c changes after a shift edge of its group, no earlier than 0.0 ns after it, and is valid at least 4.5 ns before the group's next shift edge. The other sample port inputs are timed against ``shift_clk2`` in shift mode.

In a capture pattern ``rst_n`` may change only in a cycle in which ``core_clk`` is not pulsed, and it must be stable 36 ns before the next capture edge. After the part leaves test mode every register holds scan data, so ``rst_n`` must be pulsed before functional use.

Resets at the pins
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum
     - Behaviour at the pins
   * - ``rst_n``
     - 40 ns low
     - ``smp_ready``, ``out_valid`` and ``out_data`` fall at once and stay 0 until both domains have left reset and the clear handshake has completed. ``spi_miso`` is 0. The core domain leaves reset on the third rising edge of ``core_clk`` after ``rst_n`` rises, and the port domain on the third rising edge of ``smp_clk``.
   * - ``trst_n``
     - 50 ns low
     - the TAP enters Test-Logic-Reset at once with IDCODE selected, ``tdo`` falls to 0, ``test_mode`` falls, and the output pads return to the core's values
   * - ``CTRL.soft_reset``
     - none
     - ``smp_ready`` and ``out_valid`` fall within a few smp_clk cycles and stay 0 until the clear handshake has completed

After ``rst_n`` rises, the first beat can be offered on the first rising edge of ``smp_clk`` at which ``smp_ready`` is seen high, and it is taken as a header. The slave takes a frame only from a falling edge of ``spi_cs_n`` that it has seen since ``rst_n``, so ``spi_cs_n`` must be high until ``core_clk`` has run five rising edges after ``rst_n`` rose. A frame that was under way when ``rst_n`` rose is ignored to its end. After ``trst_n`` rises the TAP follows ``tms`` from the first rising edge of ``tck``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - SPI read while a block is coded
     - The register is sampled when the 8th rising edge is seen. Coding is not affected and no count is lost.
   * - SPI write of ``CTRL.gate_en`` while a block is coded
     - The gates follow the new value from the next core_clk cycle. Only power changes, and the output is the same.
   * - SPI write of ``CTRL.soft_reset`` during a transfer
     - The coding pipeline is cleared. Every block whose frame has not left in full is lost, complete or not, and a frame on the output port is cut short. Beats taken after the write, until ``smp_ready`` falls, are discarded too. The first beat taken after ``smp_ready`` rises again is a header. Registers and counters keep their values.
   * - MBIST start while blocks are in flight
     - The run wins. The pipeline is held cleared for the whole run, ``smp_ready`` stays 0, blocks in flight are lost, and a frame on the output port is cut short. The BIST ports are enabled only after the pipeline has ended its SRAM accesses. SRAM contents are overwritten. Start a run only while STATUS reads 0.
   * - MBIST start while a run is in progress
     - Ignored. The run in progress continues.
   * - MBIST and functional access to one SRAM
     - Cannot occur. The BIST port is used only while the pipeline is held, and the functional ports are idle then. Every port of a macro is idle for two cycles on each side of a change of ``BIST_EN`` (see the specification, Memory BIST).
   * - SPI write of ``CTRL.soft_reset`` during an MBIST run
     - Ignored by the run, which continues to its end with the same result. The pipeline is already held cleared by the run, so the soft reset has no further effect, and ``smp_ready`` rises after the clear handshake that follows the run.
   * - MBIST start loaded while ``rst_n`` is low
     - Dropped. The core domain acknowledges the request once it has left reset, the TAP clears it, and no run starts. The start must be loaded again, after the fifth rising edge of ``core_clk`` after ``rst_n`` rises.
   * - ``rst_n`` during an MBIST run
     - The run stops and the fail bits are cleared. The MBIST register reads ``running`` 0 and ``done`` 0 until a new run is started.
   * - SPI write and a status update of one register
     - Cannot occur. CTRL and SCRATCH are written only over SPI, and the other registers only by the part.
   * - read and write of one row store address in one cycle
     - Cannot occur. A lane writes word c two cycles after it takes a pair and reads word ``c + 1`` when it takes a pair, so the pair below reads a word ``G - 3`` cycles after it was written, and ``G`` is at least 4. The macro leaves the same-cycle case undefined.
   * - egress reading a MagSgn half that sweep 3 writes
     - Cannot occur. A frame's descriptor is queued only after its segment copy has finished, and the egress reads only halves with a queued descriptor.
   * - sweep 3 needing a MagSgn half that the egress still reads
     - Sweep 3 waits until the egress has released the half after the frame's last beat.
   * - sweep 3 of a short block while the previous segment is still being copied
     - Sweep 3 waits until the copy has finished, so no MEL/VLC byte is overwritten before it is copied.
   * - ingest writing and sequencer reading one sample buffer half
     - Cannot occur. The ingest writes only a half that is free, and the sequencer reads only a loaded half and frees it after its last read.
   * - header arriving while the previous block is coded
     - The header and samples are taken while a sample buffer half is free. When both halves hold blocks, the ingest waits at the header, the FIFO fills and ``smp_ready`` falls. Blocks keep their order.
   * - ``rst_n`` during a sample beat
     - The beat and the block are lost. The first beat taken after reset is a header.
   * - ``rst_n`` during an output frame
     - ``out_valid`` falls at once and the rest of the frame is never sent. The receiver discards the partial frame.
   * - ``rst_n`` during an SPI frame
     - The frame is lost and the registers take their reset values. The next frame starts with a new falling edge of ``spi_cs_n``.
   * - ``trst_n`` during a TAP shift
     - The shift is abandoned and the TAP is in Test-Logic-Reset. An MBIST run that was started continues to its end, and its result can be read after a new MBIST instruction.
   * - ``trst_n`` during sample or output transfers
     - No effect on either port, unless the part was in test mode.
   * - SCAN_MODE loaded while blocks are in flight
     - The port clocks switch to the group clocks, the ``smp_ready`` register's included, and ``smp_valid`` becomes ``scan_en``, so all blocks in flight are lost. ``rst_n`` must be pulsed after test mode ends.
   * - EXTEST while blocks are coded
     - The output pads show the update stage, and coding goes on unseen. Beats sent meanwhile are lost to the receiver. ``smp_valid`` must be held at 0 from the Update-IR that loads EXTEST until another instruction is loaded.
