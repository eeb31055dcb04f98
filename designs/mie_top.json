{
  "top": "mie_top",
  "files": [
    "rtl/mie_add_carry_save.sv",
    "rtl/mie_add_prefix_tree.sv",
    "rtl/mie_add_prefix.sv",
    "rtl/mie_clock_gate.sv",
    "rtl/mie_sram_128x64.sv",
    "rtl/mie_sram_256x128.sv",
    "rtl/mie_g_pipeline.sv",
    "rtl/mie_mac_message.sv",
    "rtl/mie_mac.sv",
    "rtl/mie_leaf_line.sv",
    "rtl/mie_leaf_cache.sv",
    "rtl/mie_cb_line.sv",
    "rtl/mie_commit_buffer.sv",
    "rtl/mie_slice_fifo.sv",
    "rtl/mie_slice_queue.sv",
    "rtl/mie_slice.sv",
    "rtl/mie_sram_256x32.sv",
    "rtl/mie_regfile_64x64.sv",
    "rtl/mie_sync.sv",
    "rtl/mie_reset_sync.sv",
    "rtl/mie_top_reset.sv",
    "rtl/mie_async_fifo_pointer.sv",
    "rtl/mie_async_fifo_mem.sv",
    "rtl/mie_crossing.sv",
    "rtl/mie_dn_port.sv",
    "rtl/mie_dn_queue.sv",
    "rtl/mie_distributor.sv",
    "rtl/mie_slice_bus.sv",
    "rtl/mie_response_merge.sv",
    "rtl/mie_top_read_table.sv",
    "rtl/mie_top_event_queue.sv",
    "rtl/mie_sideband.sv",
    "rtl/mie_config.sv",
    "rtl/mie_node_adder.sv",
    "rtl/mie_node_line.sv",
    "rtl/mie_node_queue.sv",
    "rtl/mie_node_roots.sv",
    "rtl/mie_node_cache.sv",
    "rtl/mie_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_mc",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mie_tb",
    "files": [
      "tb/mie_tb_blake3_pkg.sv",
      "tb/mie_tb_pkg.sv",
      "tb/mie_tb_protocol.sv",
      "tb/mie_tb_home.sv",
      "tb/mie_tb_channel.sv",
      "tb/mie_tb_scoreboard.sv",
      "tb/mie_tb_sideband.sv",
      "tb/mie_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=rates",
      "+test=ordering",
      "+test=rebase",
      "+test=integrity",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_mc",
      "+test=reset_both",
      "+test=power_up",
      "+test=review"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": [
    "mie_slice",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mie_top.func.sdc"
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
