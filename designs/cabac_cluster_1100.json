{
  "top": "cabac_cluster",
  "files": [
    "build/cabac_cluster_eco/src/rtl/common/cabac_pkg.sv",
    "build/cabac_cluster_eco/src/rtl/partition/binarizer_pkg.sv",
    "build/cabac_cluster_eco/src/rtl/common/clock_gate.sv",
    "build/cabac_cluster_eco/src/rtl/common/link_in_reg.sv",
    "build/cabac_cluster_eco/src/rtl/common/link_out_reg.sv",
    "build/cabac_cluster_eco/src/rtl/partition/arith_coder.sv",
    "build/cabac_cluster_eco/src/rtl/partition/arith_coder_bytes.sv",
    "build/cabac_cluster_eco/src/rtl/partition/arith_coder_low.sv",
    "build/cabac_cluster_eco/src/rtl/partition/bin_queue.sv",
    "build/cabac_cluster_eco/src/rtl/partition/binarizer.sv",
    "build/cabac_cluster_eco/src/rtl/partition/binarizer_decode.sv",
    "build/cabac_cluster_eco/src/rtl/partition/binarizer_expand.sv",
    "build/cabac_cluster_eco/src/rtl/partition/binarizer_packer.sv",
    "build/cabac_cluster_eco/src/rtl/partition/binarizer_sequencer.sv",
    "build/cabac_cluster_eco/src/rtl/partition/byte_packer.sv",
    "build/cabac_cluster_eco/src/rtl/partition/cabac_partition.sv",
    "build/cabac_cluster_eco/src/rtl/partition/ctx_array.sv",
    "build/cabac_cluster_eco/src/rtl/partition/ctx_array_init.sv",
    "build/cabac_cluster_eco/src/rtl/partition/mem_queue_128x64.sv",
    "build/cabac_cluster_eco/src/rtl/partition/mem_snap_64x28.sv",
    "build/cabac_cluster_eco/src/rtl/partition/mem_sub_256x32.sv",
    "build/cabac_cluster_eco/src/rtl/partition/partition_bist.sv",
    "build/cabac_cluster_eco/src/rtl/partition/rate_estimator.sv",
    "build/cabac_cluster_eco/src/rtl/partition/rate_lane.sv",
    "build/cabac_cluster_eco/src/rtl/partition/shadow_ctrl.sv",
    "build/cabac_cluster_eco/src/rtl/partition/snapshot_unit.sv",
    "build/cabac_cluster_eco/src/rtl/partition/sub_buffer.sv",
    "build/cabac_cluster_eco/src/rtl/common/sync_2ff.sv",
    "build/cabac_cluster_eco/src/rtl/cluster/bist_ctrl.sv",
    "build/cabac_cluster_eco/src/rtl/cluster/cabac_cluster.sv",
    "build/cabac_cluster_eco/src/rtl/cluster/reg_bank.sv",
    "build/cabac_cluster_eco/src/rtl/cluster/reg_port.sv",
    "build/cabac_cluster_eco/src/rtl/cluster/reset_sync.sv",
    "build/cabac_cluster_eco/src/rtl/cluster/reset_tree.sv",
    "build/cabac_cluster_eco/src/rtl/cluster/row_tag_reg.sv",
    "build/cabac_cluster_eco/src/rtl/cluster/snap_relay.sv",
    "build/cabac_cluster_eco/src/rtl/cluster/substream_merger.sv"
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
      "build/cabac_cluster_eco/src/model/cabac_model_pkg.sv",
      "build/cabac_cluster_eco/src/tb/cabac_stimulus_pkg.sv",
      "build/cabac_cluster_eco/src/tb/cabac_check_pkg.sv",
      "build/cabac_cluster_eco/src/tb/cabac_link_pkg.sv",
      "build/cabac_cluster_eco/src/tb/cabac_row_tag_monitor.sv",
      "build/cabac_cluster_eco/src/tb/cabac_cluster_tb.sv"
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
      "+test=row_tags"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/cabac_cluster_eco/src/model/cabac_model_pkg.sv",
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
