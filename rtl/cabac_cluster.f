rtl/common/cabac_pkg.sv
rtl/partition/binarizer_pkg.sv
rtl/common/clock_gate.sv
rtl/common/link_in_reg.sv
rtl/common/link_out_reg.sv
rtl/partition/arith_coder.sv
rtl/partition/arith_coder_bytes.sv
rtl/partition/arith_coder_low.sv
rtl/partition/bin_queue.sv
rtl/partition/binarizer.sv
rtl/partition/binarizer_decode.sv
rtl/partition/binarizer_expand.sv
rtl/partition/binarizer_packer.sv
rtl/partition/binarizer_sequencer.sv
rtl/partition/byte_packer.sv
rtl/partition/cabac_partition.sv
rtl/partition/ctx_array.sv
rtl/partition/ctx_array_init.sv
rtl/partition/mem_queue_128x64.sv
rtl/partition/mem_snap_64x28.sv
rtl/partition/mem_sub_256x32.sv
rtl/partition/partition_bist.sv
rtl/partition/rate_estimator.sv
rtl/partition/rate_lane.sv
rtl/partition/shadow_ctrl.sv
rtl/partition/snapshot_unit.sv
rtl/partition/sub_buffer.sv
rtl/common/sync_2ff.sv
rtl/cluster/bist_ctrl.sv
rtl/cluster/cabac_cluster.sv
rtl/cluster/reg_bank.sv
rtl/cluster/reg_port.sv
rtl/cluster/reset_sync.sv
rtl/cluster/reset_tree.sv
rtl/cluster/row_tag_reg.sv
rtl/cluster/snap_relay.sv
rtl/cluster/substream_merger.sv
