{
  "top": "vp8_inter",
  "files": [
    "rtl/vp8_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/cfg_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/filter_lane.sv",
    "rtl/filter_seq.sv",
    "rtl/mv_candidates.sv",
    "rtl/mv_commands.sv",
    "rtl/mv_pred.sv",
    "rtl/out_seq.sv",
    "rtl/pred_path.sv",
    "rtl/ref_cmd_queue.sv",
    "rtl/ref_fetch.sv",
    "rtl/ref_geometry.sv",
    "rtl/ref_lookup.sv",
    "rtl/ref_miss_queue.sv",
    "rtl/ref_reader.sv",
    "rtl/ref_win_queue.sv",
    "rtl/reset_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_sp.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_fifo.sv",
    "rtl/vp8_inter.sv",
    "rtl/win_asm.sv",
    "rtl/win_buf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vp8_inter_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tb_axi_memory.sv",
      "tb/tb_apb_master.sv",
      "tb/tb_header_driver.sv",
      "tb/tb_header_parser.sv",
      "tb/tb_pred_checker.sv",
      "tb/vp8_inter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=split_edges",
      "+test=frames",
      "+test=bilinear",
      "+test=axi_stress",
      "+test=commit",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=resets +seed=1",
      "+test=throughput",
      "+test=reload_write",
      "+test=protocol"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vp8_inter.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VP8 Data Format and Decoding Guide"
    ]
  }
}
