CABAC cluster
=============

``cabac_cluster`` is the HEVC CABAC entropy-coding cluster of an 8K60
broadcast encoder, in ASAP7 at 995 MHz. It holds eight instances of the
hardened partition ``cabac_partition``, one for each CTU row that the encoder
codes at once as a wavefront substream, around a top that relays the context
snapshots, merges the substreams into slice data and holds the register port
and the memory BIST control.

.. list-table::
   :header-rows: 1

   * - Chapter
     - Content
   * - `Plan <plan.html>`_
     - the specification of levels, clocks, units, memories, timing budgets,
       floorplan, clocking, power grid and test
   * - `Workload <workload.html>`_
     - the peak workload from the HEVC level limits and the throughput
       derivation
   * - `Interface <interface.html>`_
     - ports, word formats, registers and resets, complete enough to verify
       from
   * - `Microarchitecture <microarchitecture.html>`_
     - the partition's units and the signals between them
   * - `Integration <integration.html>`_
     - views, clocks, pins, budgets, power and test access for chip
       integration
   * - `Design review <design_review.html>`_
     - the faults found in review, their fixes and the runs that cover them
