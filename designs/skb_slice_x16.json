{
  "top": "skb_slice",
  "files": [
    "rtl/common/skb_sizes.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_32x46.sv",
    "rtl/common/sync_cell.sv",
    "rtl/slice/bank_control.sv",
    "rtl/slice/compressor.sv",
    "rtl/slice/data_queue.sv",
    "rtl/slice/egress.sv",
    "rtl/slice/expander.sv",
    "rtl/slice/ingress.sv",
    "rtl/slice/ingress_space.sv",
    "rtl/slice/line_packer.sv",
    "rtl/slice/line_unpacker.sv",
    "rtl/slice/offset_table.sv",
    "rtl/slice/prefix_counter.sv",
    "rtl/slice/read_path.sv",
    "rtl/slice/read_sequencer.sv",
    "rtl/slice/requant_lane.sv",
    "rtl/slice/requant_lanes.sv",
    "rtl/slice/skb_slice.sv",
    "rtl/slice/slice_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "defines": [
    "SKB_LANES=16"
  ],
  "bench": {
    "top": "skb_top_tb",
    "files": [
      "tb/models/fakeram_32x46.sv",
      "tb/models/fakeram7_256x32.sv",
      "rtl/top/chain_reader.sv",
      "rtl/top/chain_writer.sv",
      "rtl/top/descriptor_table.sv",
      "rtl/top/dma_link.sv",
      "rtl/top/eviction_search.sv",
      "rtl/top/lifetime_table.sv",
      "rtl/top/passthrough.sv",
      "rtl/top/prefetch_scheduler.sv",
      "rtl/top/refetch_engine.sv",
      "rtl/top/register_port.sv",
      "rtl/top/residency_control.sv",
      "rtl/top/segment_table.sv",
      "rtl/top/skb_top.sv",
      "rtl/top/spill_engine.sv",
      "rtl/top/stream_control.sv",
      "tb/skb_tb_pkg.sv",
      "tb/dma_model.sv",
      "tb/register_host.sv",
      "tb/skb_top_tb.sv"
    ],
    "defines": [
      "SKB_LANES=16"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=spills",
      "+test=rates",
      "+test=oversize",
      "+test=eviction",
      "+test=reset_core",
      "+test=reset_register",
      "+test=registers",
      "+test=registers +reg_period_ns=3.1",
      "+test=sizes"
    ],
    "instance": "dut.g_slice[0].u_slice"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/skb_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Cappello and Steiglitz, A VLSI Layout for a Pipelined Dadda Multiplier"
    ]
  }
}
