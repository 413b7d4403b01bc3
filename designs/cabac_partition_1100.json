{
  "top": "cabac_partition",
  "files": [
    "rtl/common/cabac_pkg.sv",
    "rtl/partition/binarizer_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/link_in_reg.sv",
    "rtl/common/link_out_reg.sv",
    "rtl/partition/arith_coder.sv",
    "rtl/partition/arith_coder_bytes.sv",
    "rtl/partition/arith_coder_low.sv",
    "rtl/partition/bin_queue.sv",
    "rtl/partition/binarizer.sv",
    "rtl/partition/binarizer_decode.sv",
    "rtl/partition/binarizer_expand.sv",
    "rtl/partition/binarizer_packer.sv",
    "rtl/partition/binarizer_sequencer.sv",
    "rtl/partition/byte_packer.sv",
    "rtl/partition/cabac_partition.sv",
    "rtl/partition/ctx_array.sv",
    "rtl/partition/ctx_array_init.sv",
    "rtl/partition/mem_queue_128x64.sv",
    "rtl/partition/mem_snap_64x28.sv",
    "rtl/partition/mem_sub_256x32.sv",
    "rtl/partition/partition_bist.sv",
    "rtl/partition/rate_estimator.sv",
    "rtl/partition/rate_lane.sv",
    "rtl/partition/shadow_ctrl.sv",
    "rtl/partition/snapshot_unit.sv",
    "rtl/partition/sub_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cabac_partition_tb",
    "files": [
      "model/cabac_model_pkg.sv",
      "tb/cabac_stimulus_pkg.sv",
      "tb/cabac_check_pkg.sv",
      "tb/cabac_link_pkg.sv",
      "tb/cabac_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure,pricing_load",
      "+test=reset,reset_ports",
      "+test=narrow",
      "+test=stall",
      "+test=above",
      "+test=bist,open_row",
      "+test=pricing,held_beat",
      "+test=errors",
      "+test=emulation",
      "+test=ring",
      "+test=bist_fault +stuck_macro=fakeram7_64x28,fakeregfile_128x64 +stuck_bit=27 +stuck_value=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cabac_model_pkg.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cabac_partition_1100.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
