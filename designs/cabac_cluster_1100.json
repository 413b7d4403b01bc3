{
  "top": "cabac_cluster",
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
    "rtl/partition/sub_buffer.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/cluster/bist_ctrl.sv",
    "rtl/cluster/cabac_cluster.sv",
    "rtl/cluster/reg_bank.sv",
    "rtl/cluster/reg_port.sv",
    "rtl/cluster/reset_sync.sv",
    "rtl/cluster/reset_tree.sv",
    "rtl/cluster/row_tag_reg.sv",
    "rtl/cluster/snap_relay.sv",
    "rtl/cluster/substream_merger.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cabac_cluster_tb",
    "files": [
      "model/cabac_model_pkg.sv",
      "tb/cabac_stimulus_pkg.sv",
      "tb/cabac_check_pkg.sv",
      "tb/cabac_link_pkg.sv",
      "tb/cabac_row_tag_monitor.sv",
      "tb/cabac_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pictures",
      "+test=narrow1",
      "+test=narrow2",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=registers",
      "+test=ring",
      "+test=row_tags",
      "+test=reset_edges,ack_in_reset",
      "+test=start_in_reset,open_row"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cabac_model_pkg.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "cabac_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cabac_cluster_1100.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
