{
  "top": "hte_chip",
  "files": [
    "rtl/hte_pkg.sv",
    "rtl/hte_sync.sv",
    "rtl/hte_afifo.sv",
    "rtl/hte_clkmux.sv",
    "rtl/hte_clkbuf.sv",
    "rtl/hte_clkgate.sv",
    "rtl/hte_rst_sync.sv",
    "rtl/hte_clkrst.sv",
    "rtl/hte_egress.sv",
    "rtl/hte_ingest.sv",
    "rtl/hte_cxtvlc_rom.sv",
    "rtl/hte_sample_exponent.sv",
    "rtl/hte_uvlc_pair.sv",
    "rtl/hte_lane_front.sv",
    "rtl/hte_magsgn_concat.sv",
    "rtl/hte_thermometer.sv",
    "rtl/hte_magsgn_packer.sv",
    "rtl/hte_mel_coder.sv",
    "rtl/hte_vlc_packer.sv",
    "rtl/hte_word_packer.sv",
    "rtl/hte_lane_streams.sv",
    "rtl/hte_sram_tp256x32.sv",
    "rtl/hte_row_store.sv",
    "rtl/hte_lane.sv",
    "rtl/hte_mbist.sv",
    "rtl/hte_sram_sp512x64.sv",
    "rtl/hte_sample_buf.sv",
    "rtl/hte_scan_port.sv",
    "rtl/hte_sequencer.sv",
    "rtl/hte_spi.sv",
    "rtl/hte_sram_sp256x32.sv",
    "rtl/hte_stream_buf.sv",
    "rtl/hte_tap.sv",
    "rtl/hte_core.sv",
    "rtl/hte_pad_in.sv",
    "rtl/hte_pad_iovdd.sv",
    "rtl/hte_pad_iovss.sv",
    "rtl/hte_pad_out.sv",
    "rtl/hte_pad_vdd.sv",
    "rtl/hte_pad_vss.sv",
    "rtl/hte_pads.sv",
    "rtl/hte_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "smp_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hte_tb",
    "files": [
      "tb/hte_tb_sram_pkg.sv",
      "tb/hte_tb_source.sv",
      "tb/hte_tb_sink.sv",
      "tb/hte_tb_spi.sv",
      "tb/hte_tb_tap.sv",
      "tb/hte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.in.hex",
      "tests/cases/workload.out.hex",
      "tests/cases/workload.len.hex",
      "tests/cases/shapes.in.hex",
      "tests/cases/shapes.out.hex",
      "tests/cases/shapes.len.hex",
      "tests/cases/budgets.in.hex",
      "tests/cases/budgets.out.hex",
      "tests/cases/budgets.len.hex",
      "tests/cases/short_after_long.in.hex",
      "tests/cases/short_after_long.out.hex",
      "tests/cases/short_after_long.len.hex",
      "tests/cases/stalls.in.hex",
      "tests/cases/stalls.out.hex",
      "tests/cases/stalls.len.hex",
      "tests/cases/small.in.hex",
      "tests/cases/small.out.hex",
      "tests/cases/small.len.hex",
      "tests/cases/lone_quad.in.hex",
      "tests/cases/lone_quad.out.hex",
      "tests/cases/lone_quad.len.hex",
      "tests/cases/gate_lanes_1.in.hex",
      "tests/cases/gate_lanes_1.out.hex",
      "tests/cases/gate_lanes_1.len.hex"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=budgets",
      "+test=short_after_long",
      "+test=stalls",
      "+test=resets",
      "+test=idle_spi",
      "+test=tap",
      "+test=mbist_enable",
      "+test=mbist_reset",
      "+test=scan_phase",
      "+test=scan_shift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hte_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/hte_chip_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
