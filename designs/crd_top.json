{
  "top": "crd_top",
  "files": [
    "rtl/common/crd_pkg.sv",
    "rtl/common/crd_bank_ram.sv",
    "rtl/common/crd_clock_gate.sv",
    "rtl/common/crd_fifo_ram.sv",
    "rtl/common/crd_reset_sync.sv",
    "rtl/common/crd_sync.sv",
    "rtl/common/crd_table_ram.sv",
    "rtl/slice/crd_base_builder.sv",
    "rtl/slice/crd_block_input.sv",
    "rtl/slice/crd_decoder.sv",
    "rtl/slice/crd_itf8.sv",
    "rtl/slice/crd_lane.sv",
    "rtl/slice/crd_lane_compare.sv",
    "rtl/slice/crd_lane_stream.sv",
    "rtl/slice/crd_lane_symbol_buffer.sv",
    "rtl/slice/crd_packer.sv",
    "rtl/slice/crd_rebuilder.sv",
    "rtl/slice/crd_ref_fetch.sv",
    "rtl/slice/crd_slice.sv",
    "rtl/slice/crd_small_fifo.sv",
    "rtl/slice/crd_unpacker.sv",
    "rtl/top/crd_bank.sv",
    "rtl/top/crd_crc32.sv",
    "rtl/top/crd_credit_return.sv",
    "rtl/top/crd_egress.sv",
    "rtl/top/crd_event_counter.sv",
    "rtl/top/crd_handshake.sv",
    "rtl/top/crd_ingress.sv",
    "rtl/top/crd_latency_monitor.sv",
    "rtl/top/crd_refwin.sv",
    "rtl/top/crd_reset.sv",
    "rtl/top/crd_ring.sv",
    "rtl/top/crd_ring_node.sv",
    "rtl/top/crd_round_robin.sv",
    "rtl/top/crd_skid.sv",
    "rtl/top/crd_top.sv",
    "rtl/top/crd_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crd_top_tb",
    "files": [
      "rtl/macros/fakeram7_256x256.sv",
      "rtl/macros/fakeram7_64x256.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "tb/crd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 38,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=top_workload",
      "+test=latency +case=top_latency",
      "+test=contention +case=top_contention +ready=bursty +send=random +seed=4 +few_counters +reference_first",
      "+test=window +case=top_window +few_counters +high_windows +more_cases=top_waiting_header,top_late_header",
      "+test=window_span +case=top_window_span +ready=random +seed=7 +span_case=top_long_span",
      "+test=crc +case=top_bad_page +few_counters +poll_window +more_cases=top_page_generations",
      "+test=corrupt +case=top_corrupt +reserved=3",
      "+test=core_reset +case=top_latency +late +seed=6 +few_counters",
      "+test=ring_reset +case=top_latency +ring_period_ns=10.037 +seed=8 +few_counters +more_cases=top_insert_early",
      "+test=reset_min +case=top_latency +seed=9 +verilator+rand+reset+2 +verilator+seed+9 +few_counters",
      "+test=reset_sweep",
      "+test=damage +case=top_damage +ready=bursty +seed=5 +more_cases=top_leftover"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gen_cases.py",
  "macros": [
    "crd_slice",
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": []
  },
  "goal": {
    "figure": "bench_read_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
