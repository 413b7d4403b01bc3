Workload and throughput
=======================

The cluster must code every picture of an 8K60 stream within one picture
period, at the largest picture that the HEVC level limits allow. This chapter
derives that peak workload from the level limits, the bins per cycle that a
partition must sustain, and the picture rate that follows from the testbench's
throughput figure.

Level limits
------------

A 7680 x 4320 picture has 33,177,600 luma samples, so 60 pictures per second
are 1.99 G samples/s. The figures below come from ITU-T H.265, Annex A, clause
A.4.2 (tier and level limits of the video profiles), for the Main profile.

.. list-table::
   :header-rows: 1

   * - Level
     - MaxLumaSr (samples/s)
     - MaxBR, Main / High tier
     - MinCr, Main / High tier
   * - 6.1
     - 2,139,095,040
     - 120 / 480 Mbit/s
     - 8 / 4
   * - 6.2
     - 4,278,190,080
     - 240 / 800 Mbit/s
     - 6 / 4

8K60 fits the sample rate of level 6.1. Level 6.2 is the highest level, and
the picture-size limit below grows with MaxLumaSr and shrinks with MinCr, so a
level 6.2 stream at 60 Hz may carry pictures 2.67 times larger than a level
6.1 stream. The cluster is sized for level 6.2, Main tier.

Peak picture
------------

For every picture after the first, clause A.4.2 bounds the bytes of the
picture's NAL units by FormatCapabilityFactor x MaxLumaSr x t / MinCr, where t
is the time between the removal of two pictures from the coded picture buffer
and FormatCapabilityFactor is 1.5 for 8-bit 4:2:0. At t = 1/60 s this gives
the largest picture. The first picture has a smaller bound. The coded picture
buffer of level 6.2 (240 Mbit at Main tier) holds such a picture, so the MinCr
bound is the one that applies.

The bytes in turn bound the bins. BinCountsInNalUnits is at most
(32/3) x NumBytesInVclNalUnits + (RawMinCuBits x PicSizeInMinCbsY) / 32
(ITU-T H.265, clause A.4.1). For 8x8 minimum coding blocks of 8-bit 4:2:0
samples, RawMinCuBits is 768 and PicSizeInMinCbsY is 518,400, so the second
term is 12,441,600 bins. The editions that scale the byte term by tier use 12
in place of 32/3 for High tier.

.. list-table::
   :header-rows: 1

   * - Level 6.2 at 60 Hz
     - Main tier
     - High tier
   * - bytes per picture
     - 17,825,792
     - 26,738,688
   * - bits per pixel
     - 4.30
     - 6.45
   * - bins per picture
     - 202.6 M
     - 333.3 M
   * - bins per pixel
     - 6.11
     - 10.05
   * - bins per 64x64 CTU
     - about 25,000
     - about 41,000
   * - bins per cycle, cluster at 2 pixels per cycle
     - 12.2
     - 20.1
   * - bins per cycle, one partition at 275 pixels per 1,000 cycles
     - 1.68
     - 2.76

MaxBR bounds only the average. At Main tier it allows 500,000 bytes per
picture on average, about 0.54 bins per pixel, so the peak is a burst of a few
pictures. The cluster has no picture buffer in front of it, though, so it must
code the peak picture within its own picture period.

A partition takes one queue entry per cycle, with at most one regular bin and
four bypass bins. At 1.68 bins per cycle the regular bins may therefore be at
most 60% of all bins, and the bypass bins (signs and
``coeff_abs_level_remaining``, which dominate at the lowest QP) the rest. High
tier at its picture limit needs 2.76 bins per cycle, which one regular bin per
cycle cannot reach at a plausible bypass share. Such pictures are coded
correctly but more slowly than real time, and ``syn_ready`` holds the row
pipelines back.

Bench workload
--------------

The workload is lowest-QP intra content at the Main-tier peak density of
about 25,000 bins and 2,200 bytes per CTU. It gives the throughput figure and
the activity for the power analysis. A full 8K picture at 2 pixels per cycle
takes 16.6 M cycles. The bench's runs must finish within its run-time limit
and are repeated for the netlist, the mutants and the power activity, so a
full picture is out of reach. The workload is a strip of the same content. The
strip must be at least 16 CTUs wide, because each row starts 2 CTUs after the
row above, so row 7 starts 14 CTUs after row 0. It must have at least 8 rows,
so that all eight partitions are busy at once.

The bench prints ``FIGURE pixels_per_kcycle``, the luma samples of the CTUs
coded per 1,000 cycles within the window in which all eight partitions are
busy (at the partition level, the partition's own rate). The goals are 2,000
for the cluster and 275 for a partition.

Ring schedule and picture rate
------------------------------

A 4320-line picture in 64x64 CTUs has 68 rows, the last of them 32 lines high.
A row of 120 CTUs holds 491,520 pixels, and at 995 MHz a 60 Hz picture period
is 16,583,333 cycles.

If rows were mapped to partitions afresh in every picture (row r of the
picture on partition r mod 8), P0 to P3 would code 9 rows and the other four
only 8. At 250 pixels per 1,000 cycles a row takes 1,966,080 cycles, so 9 rows
take 17.7 M cycles, more than the picture period, and the cluster would
deliver about 1,875 pixels per 1,000 cycles instead of 2,000. On such a
schedule the picture ends when P2 finishes its ninth row, 4 CTUs after P0
finishes its own, because row 2 starts 4 CTUs after row 0. That is 1,084 CTU
times in one picture period, which needs 268 pixels per 1,000 cycles from the
busiest partitions.

The cluster instead maps rows by the global row count modulo 8, across
pictures. Consecutive pictures then alternate which four partitions code the
ninth row, and each partition codes 17 rows every two pictures. The first row
of a picture starts from the initialization tables and waits for no snapshot,
so a partition goes straight on from its last row of one picture to its first
row of the next. Within a picture a row waits only for the snapshot of the row
above, which is ready 2 CTUs into that row. Rows of 120 CTUs last far longer
than the 14-CTU wavefront across the eight partitions, so all eight partitions
stay busy, as they are in the bench's window. The long-run need is 250 pixels
per 1,000 cycles per partition (33,177,600 / 8 per picture period). The target
of 275 keeps the per-picture figure of 268 and adds 2.6%, about 390 cycles per
CTU, for the wait at each CTU start while the shadow copy is retaken and for
the row start.

The picture rate follows from the cluster's window figure F (pixels per 1,000
cycles)::

   pictures per second = F x 995e6 / (1000 x 33,177,600) = 0.02999 x F

At the goal of F = 2,000 this is 59.98 pictures per second. Eight partitions
at 275 each would give 66.0. A strip row of 16 CTUs pays a row start 7.5 times
as often as a row of 120, so the derived rate is a lower bound. The last row of a picture is counted by its
area, since the MinCr bound scales its bytes and bins with the pixels it
holds.

The measured figures, and the picture rate derived from them, are given in the
README's results table.
