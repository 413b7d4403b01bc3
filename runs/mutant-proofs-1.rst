Proofs of the mutant survivors
==============================

The sign-off command's default draw left one surviving mutant in the
partition and six in the cluster. Each survivor's patch is kept under
``tests/cases/mutants``, and ``tests/mutants/prove.sh`` (``make
mutant-proofs``) proves the mutated RTL equal to the original, or shows that
it differs. It uses the equivalence checker where that decides the step, and
a sequential miter in Yosys with ABC's ``pdr`` where it does not
(``tools/README.rst`` quotes the checker's verdicts on those steps). Every
row that is expected to differ is a control: it shows that the proof can
fail on the same design and inputs.

The run was made in a fresh clone of commit 425255f with an empty build
folder, three threads for the equivalence checker, beside other runs. It
took 17 min 7 s and ended ``mutants: 14 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - Row
     - Design and rule
     - Engine
     - Result
   * - ``byte_packer_run_after_first``
     - ``byte_packer``
     - equivalence checker
     - proved
   * - ``rate_lane_s1_first``
     - ``rate_lane``
     - equivalence checker
     - proved
   * - ``sequencer_run_position``
     - ``binarizer_sequencer``
     - equivalence checker
     - proved
   * - ``control_byte_packer_bit1``
     - ``byte_packer``, a mutant that changes the output
     - equivalence checker
     - differs, as it must
   * - ``packer_pending_closed``
     - ``binarizer_packer``
     - equivalence checker
     - differs: the survivor changes cycle timing, so it stays open
   * - ``decode_new_rows``
     - ``binarizer_decode`` behind ``decode_legal_split``, the split-grid
       rule
     - miter, 0.05 s
     - proved
   * - ``decode_new_rows.module``
     - ``binarizer_decode`` with free inputs
     - miter
     - differs at frame 13, as it must
   * - ``shadow_gate_clock.view``
     - ``ctx_array``: the mutant against a model whose rising-edge readers
       see the shadow as the early load leaves it, both clock edges,
       ``scan_en`` 0
     - miter, 135 s
     - proved
   * - ``shadow_gate_clock.original``
     - ``ctx_array``: the mutant against the original, both clock edges
     - miter
     - differs at frame 7, as it must
   * - ``shadow_gate_clock``
     - ``cabac_partition``: that model against the original, ``scan_en`` 0
     - miter, 9.3 s
     - proved
   * - ``snapshot_in_enable``
     - ``snapshot_unit`` and the memory test behind
       ``snapshot_credit_sender``, the credit rule
     - miter, 24.7 s
     - proved
   * - ``snapshot_in_enable.free_sender``
     - the same with the credit rule dropped
     - miter
     - differs at frame 50, as it must
   * - ``snapshot_in_enable.free_load``
     - the same with load requests free during the memory test
     - miter
     - differs at frame 123, as it must
   * - ``control_snapshot_load_read``
     - a mutant that never reads the incoming memory for a load
     - miter
     - differs at frame 52, as it must

What the proofs rest on
-----------------------

* ``decode_new_rows`` holds under the split-grid rule: ``split_cu_flag`` is
  coded only on the grid of a CU above 8x8. Both benches assert it on their
  stimulus.
* ``shadow_gate_clock`` holds with ``scan_en`` at 0, the functional mode, in
  two steps through the model of ``shadow_gate_clock.view.patch``.
* ``snapshot_in_enable`` holds behind a sender that keeps the snapshot credit
  rule, which the benches assert at the ports, and with no load request
  while the memory test runs. The second condition is argued, not proved:
  a test starts only when the whole partition is idle, ``syn_ready`` stays 0
  until ``rst_n``, and the coder asks for a load only for a sync ROW_START
  word. The wrapper leaves the rest of the partition free, and both sides
  start from equal zero states.

``binarizer_packer`` ``pending_closed`` is not proved and not killed: it
changes only the cycles in which bins move on. The interface chapter (Link
protocol) states that the cycles in which beats cross are not part of the
interface, within the throughput and snapshot bounds, so the mutant is no
deviation from the interface, and release 1.2 takes its row off
``signoff/pending``.
