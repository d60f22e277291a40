{
  "top": "lielupe_sbe",
  "files": [
    "rtl/sbe_sync.sv",
    "rtl/sbe_reset_sync.sv",
    "rtl/sbe_clock_gate.sv",
    "rtl/sbe_clock_mux.sv",
    "rtl/sbe_sram_2p.sv",
    "rtl/sbe_clock_reset.sv",
    "rtl/sbe_link_rx.sv",
    "rtl/sbe_parser.sv",
    "rtl/sbe_sort_array.sv",
    "rtl/sbe_sorter.sv",
    "rtl/sbe_bank.sv",
    "rtl/sbe_merge_leaf.sv",
    "rtl/sbe_merge_node.sv",
    "rtl/sbe_merge.sv",
    "rtl/sbe_boolean.sv",
    "rtl/sbe_out_fifo.sv",
    "rtl/sbe_link_tx.sv",
    "rtl/sbe_ring_slave.sv",
    "rtl/sbe_regs.sv",
    "rtl/sbe_mbist.sv",
    "rtl/sbe_core.sv",
    "rtl/lielupe_sbe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "lielupe_sbe_tb",
    "files": [
      "tb/lielupe_sbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=uneven",
      "+test=counts,reset_restart_line",
      "+test=chip_reset,reset_chip_abort",
      "+test=core_reset,reset_resume_core",
      "+test=link_reset,reset_link_phase",
      "+test=mbist",
      "+test=table,reset_mbist +stuck_macro=out_fifo +stuck_address=165 +stuck_bit=18",
      "+test=registers",
      "+test=flow_control,stopped_clock",
      "+test=review_depth,review_commit,review_mbist_stopped",
      "+test=review_resume,review_restart"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/sbe_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "merge_fill_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
