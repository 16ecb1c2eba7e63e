include = "signoff/hte_chip.limits.toml"
design = "design.json"

# The kit's extra rules are left out, as a release of over 10,000 cells leaves them out: on this
# 2.6 mm die they tripled the deck's time (run m's whole DRC took 2 h 19 min, and the extra rules
# found nothing there).
[decks]
extra_rules = false
# The kit's wide-line spacing rules (M1.e, M1.f, Mn.e and Mn.f on Metal2 to Metal5, TM2.bR),
# written on edges, since the form in which the kit's deck writes them marks no pair of two wide
# shapes. Items: own/wide_spacing/RULE.
own = ["signoff/rules/wide_spacing.drc"]

[files]
synth = "build/orfs/results/ihp-sg13g2/hte_chip/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/hte_chip/base/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/hte_chip/base/hte_chip.gds"

# the pads' Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# modes, the functional one first
[[mode]]
name = "func"
sdc = ["flow/hte_chip_func.sdc"]
[[mode]]
name = "shift"
sdc = ["flow/hte_chip_shift.sdc"]
[[mode]]
name = "capture"
sdc = ["flow/hte_chip_capture.sdc"]
[[mode]]
name = "mbist"
sdc = ["flow/hte_chip_mbist.sdc"]

[[timing.macro_pin]]
name = [
  "u_pads.u_pad_smp_ready.u_cell/pad",
  "u_pads.u_pad_out_clk.u_cell/pad",
  "u_pads.u_pad_out_valid.u_cell/pad",
  "u_pads.u_pad_out_data_*.u_cell/pad",
  "u_pads.u_pad_tdo.u_cell/pad",
  "u_pads.u_pad_spi_miso.u_cell/pad",
]
reason = "The board loads each output with 5 pF, above the 16 mA pad's Liberty limit of 2.1 pF and 1.2 ns; its tables reach 15 pF and hold the pin."

[[timing.offset]]
name = ["u_core.u_ingest.smp_ready*", "u_core.u_tap.tdo*"]
reason = "smp_ready and tdo are clocked straight from their pad clocks, because their round trips from the clock pad to the output pad leave no room for a clock tree."

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "The chip reset is asserted asynchronously and released through a two-flop synchronizer in each clock domain."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "In test mode rst_n reaches every flop directly, bypassing the synchronizers, so the tester controls reset as a scan input."

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP asynchronously on TRST*; the tester releases it away from a rising TCK edge, which the 20 ns bound in the SDC allows for."

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "SPI pins are sampled in core_clk through a two-flop synchronizer; SCLK is at most 10 MHz, so every level lasts over five core cycles."

# between core_clk and smp_clk
[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_ingest.u_fifo.wr_gray*",
  "u_core.u_ingest.u_fifo.rd_gray*",
  "u_core.u_egress.u_fifo.wr_gray*",
  "u_core.u_egress.u_fifo.rd_gray*",
  "u_core.u_ingest.stall_gray*",
  "u_core.u_*.u_fifo.*_bin[4]",
]
reason = "Gray-coded FIFO pointers and stall count. Outside a clear one bit changes per source clock, and each bit reaches its two-flop synchronizer within 8 ns. At the clear of a soft reset or an MBIST run a pointer steps to 0 only while the other side is held in its clear: the core side clears its pointer only after the port side's acknowledge has returned, and the port side stays in its clear until its synchronizer reads that pointer as 0, while the port side clears its own pointer after taking the request, a whole handshake before the core side leaves its clear. The stall count is cleared only by rst_n, which resets both sides. A pointer's top bit is the same in Gray and binary code, and synthesis keeps one register for both under either name (the ingest's rd_bin[4] and, in some netlists, wr_bin[4])."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ingest.request_q*", "u_core.u_egress.request_q*", "u_core.u_ingest.u_sync_request.q*", "u_core.u_egress.u_sync_request.q*"]
reason = "Clear handshakes: a level held until the other side's acknowledge returns through its own synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ingest.u_fifo.memory*", "u_core.u_egress.u_fifo.memory*"]
reason = "FIFO words are read only after the write pointer that covers them has passed the read side's synchronizer."

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.shift_out*"]
to = ["spi_miso"]
reason = "The SPI slave updates its shift register at most four core_clk periods after it sees a rising SCLK edge through its synchronizer, so spi_miso is valid about 38 ns after that edge, inside the 45 ns that the port's 45% budget allows; a mode 0 master samples it on the next rising edge (interface reference, SPI timing)."

# between tck and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.mbist_request*", "u_core.u_mbist.*", "u_core.u_lane[0].u_row_store.u_sram.bist_fail", "u_core.u_sbuf.g_sram[*].u_sram.bist_fail", "u_core.u_stream.g_magsgn[*].u_sram.bist_fail", "u_core.u_stream.g_melvlc[*].u_sram.bist_fail"]
to = ["u_core.u_mbist.u_sync_request.stage_1*", "u_core.u_tap.u_sync_status.stage_1*"]
reason = "The MBIST start request and its status levels cross through two-flop synchronizers and are held until acknowledged. Each SRAM collar's fail flag is a level that is set during a run and cleared only at the start of the next (hte_sram_* wrappers, bist_clear)."

# test_mode and extest take no entry: each mode's constraints hold them at their kept buffers
# (hold_test_mode in flow/hte_chip_common.sdc), so no path crosses from them. Each is one TAP
# flip-flop, loaded on the falling edge of tck in Update-IR and cleared by Test-Logic-Reset and
# trst_n, so it changes without a glitch and only when SCAN_MODE or EXTEST is loaded or left;
# SAMPLE/PRELOAD on a running part leaves both unchanged.

# scan
[[inserted]]
hold = { "u_core.u_test_mode.u_cell/A" = 0 }
stage = "layout"
reason = "Scan flops replace plain ones at the floorplan and chains are stitched after global placement; with test_mode low every scan enable is low, so the functional netlist is the synthesized one. The hold is on the input of test_mode's kept buffer, since the command holds input pins."

# power and IR drop of the functional workload, or of the scan shift workload with
# -D power_mode=shift -D power_run=test=scan_shift
[vars]
power_mode = "func"
power_run = "test=workload"

# both runs print the window as FIGURE power_start_ns and power_end_ns
[power]
mode = "$power_mode"
workload = "$power_run"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# The bench sees the part only at its pins. This second build of it binds a watch to
# every SRAM macro's pins, for what no pin of the part shows: the macro's own rule (no
# access in the cycle before or after a change of BIST_EN), at most two sample buffer
# reads per cycle, and each macro clock following its group's gate in test mode. It also
# binds a fault model that holds one bit of one word at 1 in the macro that +sram_fault
# names (by its MBIST fail bit, then word and bit), so that the memory test meets a
# failing compare in each kind of collar.
[[extra_bench]]
top = "hte_tb"
files = [
  "tb/hte_tb_sram_pkg.sv",
  "tb/hte_tb_sram_watch.sv",
  "tb/hte_tb_sram_fault.sv",
  "tb/hte_tb_source.sv",
  "tb/hte_tb_sink.sv",
  "tb/hte_tb_spi.sv",
  "tb/hte_tb_tap.sv",
  "tb/hte_tb.sv",
]
plusargs = [
  "+test=mbist_enable +sram_watch",
  "+test=mbist_reset +sram_watch",
  "+test=tap +sram_watch",
  "+test=scan_phase +sram_watch",
  "+test=mbist_fault +sram_fault=6,165,17",
  "+test=mbist_fault +sram_fault=3,511,63",
  "+test=mbist_fault +sram_fault=8,0,0",
]

# coverage exclusions: code that no legal input reaches
[[coverage.exclude]]
module = "hte_cxtvlc_rom"
reason = "Generated CxtVLC table of about 1,300 rows, most of which need context and significance patterns that no short bench produces. Every row is checked against the model's table by scripts/check_cxtvlc_tables.py, and the ROM is run against the model pair by pair in tests/test_lane_front.py."

[[coverage.exclude]]
module = "hte_ingest"
text = ["default: state <= S_HEADER;"]
reason = "The state register only takes the codes that the state machine assigns, so no input reaches the default item."

[[coverage.exclude]]
module = "hte_ingest"
text = ["column_next = last_column0 ? 10'd0 : column + 10'd1;", "row_next = last_column0 ? row + 9'd1 : row;", "end else if (!use1) begin"]
reason = "A beat is split only when its second sample lies in the last column of a row, and the last sample of a block also lies in the last column. When the second sample of a beat is not used, the first one therefore always completes its word at the end of a row."

[[coverage.exclude]]
module = "hte_sequencer"
text = ["default: reader <= R_IDLE;"]
reason = "The reader register only takes the codes that the state machine assigns, so no input reaches the default item."

[[coverage.exclude]]
module = "hte_stream_buf"
text = ["default: copy_state <= C_IDLE;"]
reason = "The copy state register only takes the codes that the state machine assigns, so no input reaches the default item."

[[coverage.exclude]]
module = "hte_stream_buf"
text = ["copy_state <= (vlc_bytes != 0) ? C_VLC : C_DRAIN;"]
reason = "The VLC stream of a coded segment always holds at least the two bytes of the Scup field, so vlc_bytes is never 0 when a copy starts."

[[coverage.exclude]]
module = "hte_word_packer"
text = ["length_reg <= final_length[15] ? 15'h7fff : final_length[14:0];"]
reason = "A sweep of at most 4,096 samples gives at most 8,192 MagSgn bytes and fewer MEL and VLC bytes, so a stream length never reaches the 15-bit saturation."
