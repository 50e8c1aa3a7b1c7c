{
  "top": "crd_slice",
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
    "rtl/slice/crd_unpacker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "crd_slice_tb",
    "files": [
      "rtl/macros/fakeram7_256x256.sv",
      "rtl/macros/fakeram7_64x256.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "tb/crd_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=slice_workload",
      "+test=burst +case=slice_burst",
      "+test=spacing +case=slice_spacing",
      "+test=order1 +case=slice_layout",
      "+test=wide +case=slice_wide",
      "+test=table +case=slice_table",
      "+test=corrupt +case=slice_corrupt",
      "+test=crc +case=slice_crc +ref_delay=9",
      "+test=lengths +case=slice_lengths +ready=random +seed=5",
      "+test=backpressure +case=slice_workload +ready=bursty +send=random +ref_jitter=6 +seed=2 +ref_hold",
      "+test=reset_mid +case=slice_workload +reset_at_record=300 +seed=3",
      "+test=reset_min +case=slice_damage +reset_at_record=100 +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gen_cases.py",
  "macros": [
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
