Runs of record of release 1.2
=============================

Release 1.2 is commit 0cd47f9. Two fresh clones of it, each with an empty
build folder and ``../shared`` beside it for the lock check, ran the two
calls of ``make signoff`` side by side from 19:49 on 2026-12-21, with the
release bars on every configuration (``RELEASE=1``, so the sign-off command
records nothing) and ``THREADS=6``. No layout script, constraint, limit or
RTL differs from the builds that the README quoted before: the commits
since add the corrected bench (``bench-registers-1``), the interface's
statement of the free outcome, the two ``[[fault]]`` entries and the make
variable.

.. list-table::
   :header-rows: 1

   * - Call
     - Time
     - Exit status
     - Verdicts under the release bars
   * - ``make -k signoff GRADE=1100 RELEASE=1 THREADS=6``
     - 19:49:36 to 22:34:26, 9,890 s (2 h 45 min)
     - 0
     - ``cabac_partition_1100`` SIGNOFF PASS, 29 checks;
       ``cabac_cluster_1100`` SIGNOFF PASS, 32 checks
   * - ``make -k signoff RELEASE=1 THREADS=6``
     - 20:53:43 to 23:32:42, 9,539 s (2 h 39 min)
     - 2
     - ``cabac_partition`` SIGNOFF PASS, 29 checks; ``cabac_cluster``
       SIGNOFF PASS, 31 checks; ``cabac_cluster_eco`` stopped by the
       kernel's out-of-memory killer, no verdict
   * - ``make signoff-cluster-eco RELEASE=1 THREADS=4`` in the same clone,
       then ``make eco-ir``
     - 21:47:05 to 23:50:32, 7,407 s (2 h 3 min), then ``make eco-ir`` from 23:50:45
     - 0 and 0 (``make eco-ir`` ended at 00:22:45, 1,920 s)
     - ``cabac_cluster_eco`` SIGNOFF PASS, 32 checks, with its ``[frozen]``
       table and goals

The 995 MHz call
----------------

The first 995 MHz call ran from 19:49:16. At 20:39 the kernel's
out-of-memory killer stopped the sign-off run of ``cabac_cluster_eco``
(its process at 7.1 GB), with the release 1.0.1 cluster's and the grade's
cluster runs beside it, a CI rehearsal and two DRC draws
(``drc-draws-3``) on the same 47 GB; several solver processes of the
mutant proofs were stopped with it. That call was stopped at 20:53 and its
clone removed, and nothing of it is counted (its last own-check processes
wrote a few lines of errors into the next call's log as the clone went).
The second call, from 20:53:43, met the same killer at 21:44: the ECO's
sign-off run was stopped again (7.4 GB), beside the other two cluster runs
and one DRC draw. Its other configurations ran to their verdicts, and its
own checks ran, except the ECO's exact IR run, which reads the ECO's
sign-off report and so stopped with "No rule to make target
'build/signoff/cabac_cluster_eco/report.json'". The call ended with make's
exit status 2.

The ECO's sign-off ran again from 21:47 in the same clone and build
folder, as ``make signoff-cluster-eco RELEASE=1 THREADS=4``, with its
out-of-memory score raised, so that the killer would stop it first and
spare the other runs, and the DRC draw was stopped. Its inputs were up to date by their content stamps, so
nothing was built again. ``make eco-ir`` then ran the ECO's exact IR run,
the one own check that the call had left out.

So the 995 MHz release's runs are not one call: release 1.1's verdict and
its exact IR come from a second call on the same build. Three cluster
runs side by side do not fit the machine's memory. The cause is the
sign-off command's memory at a cluster (about 7 GB a run, and up to 10 GB
a solver process in the mutant and equivalence checks), not the design,
and the 995 MHz call alone at ``SIGNOFF_JOBS=2`` ran within memory in
``signoff-clean-3``. The next call of record runs the two calls one after
the other.

In the 995 MHz call the mutant check of ``cabac_cluster`` noted that its
survivors were not tried for equivalence, because the killer stopped that
solver at 21:43. The score, 27 of 30 caught, needs no proof and passes.

GDS checksums
-------------

Every GDS of both calls has the MD5 checksum of the earlier builds:

.. list-table::
   :header-rows: 1

   * - Layout
     - MD5
     - Same as
   * - ``cabac_partition`` (releases 1.0.1 and 1.1)
     - 300b6d026a0e68e749b30917e49876ee
     - ``signoff-clean-3``
   * - ``cabac_cluster`` (release 1.0.1)
     - a906fd8c0d65a6bd2575dce22278e2f6
     - ``signoff-clean-3``
   * - ``cabac_cluster_eco`` (release 1.1)
     - 76b61ebd1626783cf3561dac44b61775
     - ``signoff-clean-3``
   * - ``cabac_partition_1100``
     - bffe85328828ea8d55bcf096e1df5af0
     - the grade's build (``grade-1100-signoff-1``) and its fresh-clone
       rebuild
   * - ``cabac_cluster_1100``
     - 43259db1d58725175c690bf67ef37fee
     - the grade's build (``grade-1100-signoff-1``); this is its first
       rebuild from a fresh clone

The grade
---------

.. code-block:: text

   SIGNOFF PASS cabac_partition_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  faults       2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS cabac_cluster_1100: 32 passed; not applicable: antenna, rebuilt

The cluster's two planted faults were caught by the registers run:

.. code-block:: text

   start_refused_idle   caught by bench:run/test=registers: BENCH FAIL: cycle 112328: STATUS 000100ff read during BIST
   start_accepted_busy  caught by bench:run/test=registers: BENCH FAIL: cycle 38745: STATUS 0000f7ff: start accepted at the end of traffic, BIST not done in all eight

.. list-table:: Figures against the README's (``grade-1100-signoff-1``)
   :header-rows: 1

   * - Figure
     - Partition
     - Cluster
     - Against the README
   * - setup slack, SS
     - +32.3 ps
     - +25.6 ps
     - equal
   * - hold slack, worst corner
     - +8.1 ps
     - +12.9 ps
     - equal
   * - power, as the sign-off command counts it
     - 45.10 mW (goal 48)
     - 365.98 mW (goal 385)
     - equal
   * - static IR drop at peak
     - 0.36%
     - 1.73%
     - equal
   * - clock latency, skew, slew
     - 259 ps, 15.9 ps, 24.2 ps
     - 581 ps, 15.8 ps, 19.4 ps
     - equal
   * - throughput
     - 396
     - 3,158
     - equal
   * - lines, branches covered
     - 99.6%, 98.4%
     - 99.3%, 97.8%
     - the cluster's were not measured before (G1)
   * - mutants caught, all and control
     - 96.7%, 100%
     - 90.0%, 85.0%
     - equal
   * - DRC
     - 0 beyond the stock rules, 23,934 stock markers
     - 0 beyond the stock rules, 398,634 stock markers
     - equal

The own checks of the grade's call all passed, with the figures of
``grade-1100-signoff-1``: scan through 8 chains of 827 or 828 flops and
16 of 3,422 or 3,423 and one of 81, 0 bits wrong; BIST of all 40 memories
done within 7,701 cycles, five planted faults each reported at its memory
alone; the worst snapshot move 42 cycles over 17 moves and 320 same-context
bins in 320 cycles; the row tag registers read as specified on the grade's
netlist, and release 1.0.1's netlist fails; four-state reset with 13 and 8
control outputs known; flat timing SS setup +40.1 ps, hold +29.1 ps, FF
+232.0 ps, +5.7 ps, 0 drivers unexplained; floorplan checks 20 and 36
passed, SLVT 4.6% and 10.0%, channels 10.80 um; grid-only IR VDD 1.040%,
VSS 1.021%; equivalence of the placed partition; exact IR at 1.25 times
peak VDD 1.220%, VSS 1.321% (specification's load) and VDD 2.696%, VSS
2.305% (conservative load), against 3.0%. ``make handoff GRADE=1100`` in
the same clone then wrote 49 files (266.6 MB) with its manifest, commit
0cd47f9, tree clean.

Releases 1.0.1 and 1.1
----------------------

.. code-block:: text

   SIGNOFF PASS cabac_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cabac_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS cabac_cluster_eco: 32 passed; not applicable: antenna, rebuilt

.. list-table:: Figures against the README's (``signoff-clean-3``)
   :header-rows: 1

   * - Figure
     - Partition
     - Release 1.0.1 cluster
     - Release 1.1 cluster
     - Against the README
   * - setup slack, SS
     - +41.2 ps
     - +38.2 ps
     - +36.4 ps
     - equal
   * - hold slack, worst corner
     - +7.2 ps
     - +7.5 ps
     - +6.3 ps
     - equal
   * - power, as the sign-off command counts it
     - 40.86 mW
     - 331.26 mW
     - 331.42 mW
     - equal
   * - static IR drop at peak
     - 0.32%
     - 1.57%
     - 1.57%
     - equal
   * - clock latency, skew, slew
     - 256 ps, 19.6 ps, 24.3 ps
     - 566 ps, 32.7 ps, 23.4 ps
     - 568 ps, 41.1 ps, 40.4 ps
     - equal
   * - lines, branches covered
     - 99.6%, 98.4%
     - 99.3%, 97.6%
     - 99.3%, 97.8%
     - the release 1.0.1 cluster's lines rise from 99.2%, with the corrected
       bench's new case; the others equal
   * - mutants caught, all and control
     - 96.7%, 100%
     - 90.0%, 85.0%
     - 90.0%, 85.0%
     - equal
   * - ECO: added, moved, removed, resized, nets rerouted
     -
     -
     - 608, 0, 0, 0, 980
     - equal
   * - DRC, stock markers in the default draw
     - 24,061
     - 402,783
     - 402,981
     - equal; 0 beyond the stock rules

Both clusters caught the two planted faults, at 1.005 ns, in the registers
run ("BIST start in traffic not marked refused" and "STATUS 000100ff read
during BIST").

The 995 MHz call's own checks passed with the figures of
``signoff-clean-3``: scan through 8 and 17 chains, BIST of all 40 memories
with five planted faults each reported at its memory alone, 42 cycles for
the worst snapshot move and 320 same-context bins in 320 cycles, four-state
reset, the survivor proofs (14 passed), flat timing (release 1.0.1: SS
+56.8 / +22.6 ps, FF +301.4 / +7.1 ps; release 1.1: SS +56.8 / +22.6 ps,
FF +293.2 / +6.1 ps), floorplan checks (20, 36 and 36 passed), grid-only IR
VDD 1.040%, VSS 1.021%, equivalence, the row tag registers on release 1.1's
netlist, and exact IR of release 1.0.1 at 1.25 times peak: VDD 1.133%, VSS
1.200% (specification's load), VDD 2.429%, VSS 2.109% (conservative load).
The ECO's exact IR run (``make eco-ir``, after its sign-off) passed at
1.25 times peak: VDD 1.133%, VSS 1.200% (specification's load) and VDD
2.430%, VSS 2.110% (conservative load), the figures of ``signoff-clean-3``.
``make handoff-eco`` then wrote 47 files (277.9 MB), commit 0cd47f9, tree
clean. ``make handoff`` in the same clone wrote 47 files (272.0 MB),
commit 0cd47f9, tree clean.
