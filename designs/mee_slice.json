{
  "top": "mee_slice",
  "files": [
    "rtl/mee_pkg.sv",
    "rtl/mee_aes_key_step.sv",
    "rtl/mee_aes_pipe.sv",
    "rtl/mee_aes_round.sv",
    "rtl/mee_aes_sbox.sv",
    "rtl/mee_bitmap_cache.sv",
    "rtl/mee_gf64_mul.sv",
    "rtl/mee_line_buffer.sv",
    "rtl/mee_line_mac.sv",
    "rtl/mee_mbist.sv",
    "rtl/mee_order_table.sv",
    "rtl/mee_read_return.sv",
    "rtl/mee_slice.sv",
    "rtl/mee_slice_ctrl.sv",
    "rtl/mee_sram_256x34.sv",
    "rtl/mee_sram_256x64.sv",
    "rtl/mee_sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mee_tb",
    "files": [
      "rtl/mee_bitmap_mux.sv",
      "rtl/mee_clock_gate.sv",
      "rtl/mee_credit_return.sv",
      "rtl/mee_handshake_sync.sv",
      "rtl/mee_key_table.sv",
      "rtl/mee_link_credit.sv",
      "rtl/mee_mbist_ctrl.sv",
      "rtl/mee_merge.sv",
      "rtl/mee_node_cache.sv",
      "rtl/mee_node_mac.sv",
      "rtl/mee_queue.sv",
      "rtl/mee_regs.sv",
      "rtl/mee_req_assemble.sv",
      "rtl/mee_reset_ctrl.sv",
      "rtl/mee_reset_sync.sv",
      "rtl/mee_ring_node.sv",
      "rtl/mee_rr_arbiter.sv",
      "rtl/mee_rsp_collect.sv",
      "rtl/mee_shift_queue.sv",
      "rtl/mee_sram_128x64.sv",
      "rtl/mee_sram_256x128.sv",
      "rtl/mee_steer.sv",
      "rtl/mee_sync.sv",
      "rtl/mee_tap.sv",
      "rtl/mee_top.sv",
      "rtl/mee_tree_fill.sv",
      "rtl/mee_tree_seq.sv",
      "rtl/mee_tree_ver.sv",
      "tb/mee_ref_pkg.sv",
      "tb/mee_tap_model.sv",
      "tb/mee_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=collisions",
      "+test=latency",
      "+test=rekey",
      "+test=mac_fail",
      "+test=resets",
      "+test=reset_min +seed=2",
      "+test=ring",
      "+test=tap",
      "+test=bist +fault_fakeram_256x64 +fault_fakeram_256x128",
      "+test=read_stream +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mee_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mee_slice/config.mk",
    "sdc": [
      "constraints/mee_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
