include = "signoff/hte_chip.limits.toml"
design = "design.json"

[files]
synth = "build/orfs/results/ihp-sg13g2/hte_chip/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/hte_chip/base/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/hte_chip/base/6_final.gds"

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
]
reason = "Gray-coded FIFO pointers and stall count: one bit changes per source clock, and each reaches its two-flop synchronizer within 8 ns."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ingest.request_q*", "u_core.u_egress.request_q*", "u_core.u_ingest.u_sync_request.q*", "u_core.u_egress.u_sync_request.q*"]
reason = "Clear handshakes: a level held until the other side's acknowledge returns through its own synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ingest.u_fifo.memory*", "u_core.u_egress.u_fifo.memory*"]
reason = "FIFO words are read only after the write pointer that covers them has passed the read side's synchronizer."

# between tck and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.mbist_request*", "u_core.u_mbist.*"]
to = ["u_core.u_mbist.u_sync_request.stage_1*", "u_core.u_tap.u_sync_status.stage_1*"]
reason = "The MBIST start request and its status levels cross through two-flop synchronizers and are held until acknowledged."

[[crossing]]
scheme = "static"
from = ["u_core.u_tap.ir*"]
reason = "test_mode and extest follow the TAP instruction, which changes only while the core is idle between test steps."

[[crossing]]
scheme = "static"
from = ["core_clk", "rst_n", "smp_clk", "smp_valid", "smp_data", "u_core.u_ingest.smp_ready*", "u_core.u_egress.out_*"]
to = ["u_core.u_tap.dr_shift*"]
reason = "SAMPLE/PRELOAD and EXTEST capture port and core signals into the boundary register while they are held static by the tester."

[power]
mode = "func"
workload = "test=workload"
