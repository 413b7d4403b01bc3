# Almaty-CABAC

Almaty-CABAC is the HEVC CABAC entropy-coding cluster of an 8K60 broadcast
encoder, in ASAP7 at 995 MHz. The encoder codes eight CTU rows at once as
wavefront substreams. The cluster `cabac_cluster` is one hardened partition,
`cabac_partition`, placed eight times around a top. A partition binarizes the
syntax elements of its rows, codes them with a multi-bin arithmetic coder
(one regular bin and up to four bypass bins a cycle) and prices mode-decision
candidates. The top passes the wavefront context snapshots from row to row,
merges the substreams into tagged slice-data blocks with their entry points,
and holds the register port and the memory BIST control.

![The routed cluster: P0 to P3 north, P7 to P4 south around the PLL keep-out](runs/cluster_final.png)

The specification is in `doc/` (reStructuredText): the plan, the interface
(every port, word format, register and reset outcome), the microarchitecture,
the workload derivation, the design review and the integration notes.

## Status

Three releases stand on main. Release 1.0.1 is release 1.0 with what its
review left open closed. Release 1.1 adds four read-only row tag registers
to the top, as an ECO on release 1.0.1's routed cluster (`eco/`,
`runs/eco-row-tags-1.rst`). Release 1.2 adds the 1.1 GHz speed grade:
release 1.1's design closed at a clock period of 0.909 ns, built from
synthesis at both levels with `make GRADE=1100`, in the same outlines and
with release 1.1's pins, as a drop-in for the 995 MHz cluster
(`doc/plan.rst`, The 1.1 GHz grade; `doc/integration.rst`, Release 1.2).

**The grade is not signed off.** Its partition is: SIGNOFF PASS with 28
checks at 0.909 ns. Its cluster passes 28 checks, the `[frozen]` pins and
outline and its power goal among them, and fails two, which stand in
`signoff/pending` with one cause: the locked cluster bench's `registers`
run fails at 0.909 ns ("BIST start in traffic not marked refused"), and the
coverage check, which runs every bench run, stops at it, so the grade's
line coverage is not measured. The run checks a STATUS read against a later
CONTROL write, and at the faster clock the partitions finish their traffic
in between; the same bench binary passes at 1.005 ns with twelve seeds and
fails at 0.909 ns with two of five (design review, G1). The bench is locked
for this job and the design is not changed. The grade closed timing without
an RTL change, useful skew or a macro move: synthesis and layout at the
grade's period took the released layouts from -57.4 ps (partition) and
-39.2 ps (cluster flat) at 0.909 ns to +32.3 ps and +40.1 ps
(`runs/grade-1100-closure-1.rst`). The project's own checks pass on the
grade's final netlists and layouts (`runs/grade-1100-signoff-1.rst`).
The grade's figures come from one build folder of the commits those records
name, not from a clean one-call run.

The 995 MHz releases are unchanged: make rebuilt them on 2026-12-21 from
a fresh clone of commit f30e465 with an empty build folder, with the GDS
checksums of the run of record, `make -k signoff THREADS=6` of commit
7b50f47 (`runs/signoff-clean-3.rst`), whose figures the table quotes.
Under the release bars (`--release`, nothing open; `runs/release-runs-1.rst`)
the partition and the release 1.0.1 cluster end in SIGNOFF PASS with the
figures of `signoff-clean-3`, and the grade's partition in SIGNOFF PASS;
the release 1.1 cluster in SIGNOFF PASS (31 checks) with the figures of
`signoff-clean-3`. The grade's cluster
was not run so, since its open items fail it.
A fresh clone of commit 06fe9b6 with an empty build folder rebuilt the
grade's partition to the same GDS checksum as the grade's build (bffe8532);
the grade's cluster was not rebuilt so.

Open:

* Release 1.2 has no clean one-call run of record and no tag: `make -k
  signoff` and `make -k signoff GRADE=1100` from a fresh clone of the
  release commit were not run.
* The grade's cluster is not signed off (G1, above).
* Release runs: the grade's cluster was not run under the release bars.
* DRC reads the union of the sign-off command's draws, not the whole die.
  The grade's partition: 104 of its 121 windows over thirteen draws, the
  17 unread on the die's edges over the memories, so the aim of reading
  all of them is not met; the grade's cluster: its default draw, 276 of
  1,378; release 1.1's ECO: 184 windows hold its changes, and how many of
  them its draws read is not counted (`runs/drc-draws-2.rst`). The release
  1.0.1 layouts as in `runs/drc-draws-1.rst`.
* A CONTROL write that waits through the core reset starts no BIST; the
  interface says so, and the RTL is unchanged (design review, F11).
* The memory timing and power, the bumps and the static drop are estimates
  (below).

| Target | Limit | Release 1.0.1 | Release 1.1 (ECO) | Release 1.2 (1.1 GHz grade) | Run |
|---|---|---|---|---|---|
| Core clock, partition | 995 MHz at SS with 5% OCV, every mode and corner | setup +41.2 ps, hold +7.2 ps | same partition | at 0.909 ns: setup +32.3 ps, hold +8.1 ps; SIGNOFF PASS | `signoff-clean-3`; grade: `grade-1100-signoff-1` |
| Core clock, cluster | same | setup +38.2 ps, hold +7.5 ps | setup +36.4 ps, hold +6.3 ps | at 0.909 ns: setup +25.6 ps, hold +12.9 ps; not signed off (G1) | `signoff-clean-3`; grade: `grade-1100-signoff-1` |
| Cluster across the hierarchy | setup and hold met flat | setup +56.8 ps, hold +22.6 ps at SS; +301.4 ps, +7.1 ps at FF; every net annotated or in a stated class | setup +56.8 ps, hold +22.6 ps at SS; +293.2 ps, +6.1 ps at FF; the same classes | setup +40.1 ps, hold +29.1 ps at SS; +232.0 ps, +5.7 ps at FF; every net annotated or in a stated class | `signoff-clean-3` (`make flat-timing`); grade: `grade-1100-signoff-1`, `make flat-timing GRADE=1100` |
| Outline, partition | at most 11,306 um2 | 11,305.2 um2 (106.272 x 106.380 um) | same | 11,305.2 um2, the release's outline kept | `signoff-clean-3`; grade: `grade-1100-signoff-1` |
| Outline, cluster | at most 135,211 um2 | 135,210.3 um2 (520.56 x 259.74 um) | same outline, frozen | 135,210.3 um2; outline, ports, pins and pin order frozen to release 1.1's | `signoff-clean-3`; grade: `grade-1100-signoff-1` |
| Partition cells | about 27,000 planned | 33,468 synthesized with `LANES` 2 (plan corrected to about 33,000) | same | 33,427 synthesized | `lanes`, `signoff-clean-3`; grade: `grade-1100-signoff-1` |
| Top cells of its own | about 10,000 planned | 5,910 synthesized | 6,283 synthesized from the patched RTL; 608 cells added by the ECO | 6,282 synthesized from the patched RTL | `signoff-clean-3`, `eco-row-tags-1`; grade: `grade-1100-signoff-1` |
| ECO | no start cell moved or removed |  | 608 added, 0 moved, 0 removed, 0 resized, 980 nets rerouted, against goals of 650, 0, 0 and 1,100 | none: built from synthesis | `signoff-clean-3`; grade: `grade-1100-signoff-1` |
| Partition utilization | 53%, near square | 53% at the floorplan, 59.1% placed | same | 53.0% at the floorplan (the release's core), 59.3% placed | `signoff-clean-3` (`make floorplan-check`); grade: `grade-1100-signoff-1` |
| Top channels | at most 12 um | 10.8 um | 10.8 um (routed layout) | 10.8 um | `signoff-clean-3`; grade: `grade-1100-signoff-1` |
| SLVT share | at most 35% of cells | partition 3.5%, top 10.4% of placed logic cells | top 6.5% of the routed layout's logic cells (1,013 of 15,645) | partition 4.6%, top 10.0% of placed logic cells | `signoff-clean-3`; grade: `grade-1100-signoff-1`, `make floorplan-check GRADE=1100` |
| Static IR drop, partition | 0.4% at peak | 0.32% at 40.86 mW (conservative load) | same | 0.36% at 45.10 mW (conservative load) | `signoff-clean-3`; grade: `grade-1100-signoff-1` |
| Static IR drop, top | 2.0% at peak | 1.57% at 331.26 mW (conservative load) | 1.57% at 331.42 mW (conservative load) | 1.73% at 365.98 mW (conservative load) | `signoff-clean-3`; grade: `grade-1100-signoff-1` |
| Static IR drop, both levels | 3.0% at 1.25 times peak | specification's load: VDD 1.133%, VSS 1.200% (P5); conservative load: VDD 2.429% (P5), VSS 2.109% (P7) | specification's load: VDD 1.133%, VSS 1.200% (P5); conservative load: VDD 2.430% (P5), VSS 2.110% (P7) | specification's load: VDD 1.220% (P5), VSS 1.321% (P5); conservative load: VDD 2.696% (P5), VSS 2.305% (P7) | `signoff-clean-3` (`make ir-exact`); grade: `grade-1100-signoff-1`, `make ir-exact GRADE=1100` |
| Power | none stated | partition 40.86 mW as the sign-off command counts it (cells 12.15, memories' Liberty 16.71, assumed memory power 12.0); 24.15 mW at the specification's load. Cluster 331.26 mW counted so, 197.54 mW at the specification's load | cluster 331.42 mW as the sign-off command counts it; the ECO adds 0.16 mW | partition 45.10 mW as the sign-off command counts it (goal at most 48), 26.71 mW at the specification's load; cluster 365.98 mW counted so (goal at most 385), 218.85 mW at the specification's load | `signoff-clean-3`, `ir-exact-2`; grade: `grade-1100-signoff-1` |
| Partition throughput | 275 pixels per kcycle | 396 | same | 396 | `signoff-clean-3` (bench `test=workload`); grade: `grade-1100-signoff-1` |
| Cluster throughput | 2,000 pixels per kcycle | 3,158 | 3,158 | 3,158 | `signoff-clean-3` (bench `test=workload`); grade: `grade-1100-signoff-1` |
| Snapshot move | at most 54 cycles | 42 cycles, every move on RTL and final netlists | 42 cycles, every move on the ECO's netlist | 42 cycles, every move on the grade's netlists | `signoff-clean-3` (`make latency-netlist`); grade: `grade-1100-signoff-1`, `make latency-netlist` |
| Same-context bins | one a cycle with the forwarded state | 320 bins in 320 cycles | same partition | 320 bins in 320 cycles | `signoff-clean-3` (`make latency-netlist`); grade: `grade-1100-signoff-1`, `make latency-netlist` |
| Row tag registers | read as the interface specifies | none | the patched bench's `row_tags` run passes on the ECO's final netlist, and fails on release 1.0.1's | the same run passes on the grade's final netlist | `grade-1100-signoff-1` (`make row-tags-netlist`) |
| Function benches | every run of the sign-off command's bench passes | all pass | all pass | partition all pass; cluster 13 of 14: the locked bench's `registers` run fails at 0.909 ns on a race of its own (G1), so coverage is not measured | `signoff-clean-3`; grade: `grade-1100-signoff-1` |
| Clock tree, partition | slew at most 60 ps at TT | 24.3 ps; latency 256 ps at SS, skew 19.6 ps | same | 24.2 ps; latency 259 ps at SS, skew 15.9 ps | `signoff-clean-3`; grade: `grade-1100-signoff-1` |
| Clock tree, cluster | slew at most 60 ps at TT | 23.4 ps; latency 566 ps at SS, skew 32.7 ps | 40.4 ps; latency 568 ps at SS, skew 41.1 ps | 19.4 ps; latency 581 ps at SS, skew 15.8 ps | `signoff-clean-3`; grade: `grade-1100-signoff-1` |
| Scan | 8 chains a partition, 17 at the top | 8 of 827 or 828 flops; 16 of 3,416 or 3,417 and one of 81; every chain shifts on the final netlists | 16 of 3,423 and one of 81; every chain shifts on the ECO's netlist | 8 of 827 or 828 flops; 16 of 3,422 or 3,423 and one of 81; every chain shifts on the grade's netlists | `signoff-clean-3` (`make scan-check-*`); grade: `grade-1100-signoff-1`, `make scan-check-*` |
| Memory BIST | all 40 macros, shown on the final netlist | all 40 pass; a stuck cell planted in one memory is reported at that memory alone, in five runs over every memory kind | all 40 pass on the ECO's netlist; five planted faults each reported at its memory alone | all 40 pass on the grade's netlists; five planted faults each reported at its memory alone | `signoff-clean-3` (`make bist-check-cluster`); grade: `grade-1100-signoff-1`, `make bist-check-cluster` |
| Coverage, mutants | the sign-off command's bars | partition 99.6% lines, 96.7% of mutants; cluster 99.2% lines, 90.0% of mutants | 99.3% lines, 90.0% of mutants (the one mutant of the new logic in the draw is caught) | partition 99.6% lines, 96.7% of mutants; cluster lines not measured (G1), 90.0% of mutants | `signoff-clean-3`; grade: `grade-1100-signoff-1` |
| DRC | no class beyond a stock block's | 0 markers beyond the stock rules in every draw; the union of the draws read 90 of the partition's 121 windows (74.4% of the die; default seed and seeds 1 to 4) and 729 of the cluster's 1,378 (52.9%; default seed and seeds 1 to 4); the rest is unread | 0 markers beyond the stock rules in the default draw of 276 windows | 0 markers beyond the stock rules in every draw; the partition's default draw and seeds 1 to 12 read 104 of its 121 windows (86.0%), the last four adding 1, 0, 0 and 0; the cluster's default draw read 276 of 1,378 (20.0%); the rest is unread | `signoff-clean-3`, `drc-draws-1`; grade: `grade-1100-signoff-1`, `drc-draws-2` |

Figures that involve the memories rest on their typical-only timing views
and on assumed memory power, so they are estimates. The sign-off command's
power and IR figures add each memory's Liberty power to the power that the
specification assumes for it, so they lie above the specification's peak;
they stay as the sign-off figures, and the exact IR run gives both loads.
The DRC deck reads a sample of windows in each draw: the windows that no
draw read are named as a share of the die in `runs/drc-draws-1.rst` and
`runs/drc-draws-2.rst`, and have not been read by any run.

The hand-off views are built by `make handoff` (release 1.0.1),
`make handoff-eco` (release 1.1) and `make handoff GRADE=1100` (release
1.2) from the final databases (see `doc/integration.rst`).

## Building

The project needs the sign-off command `signoff` (1.6d), which is the
project's sign-off, the chip tools that `tools/README.rst` lists, Verilator 5,
ngspice and Python 3. `build/` is made by the
flow and is never committed.

| Command | What it does |
|---|---|
| `make -j3 ci` | the test command (`.ci/run`): the sign-off command's lock, design, bench, coverage and mutant checks of both levels, and the bench of the release 1.1 design; the partition through global placement with its floorplan and scan check and its equivalence with the RTL; the early constraint checks of both levels (the cluster on a synthesis with the partition as a black box); the four-state reset checks; and for each grade its lock and design checks, and a check that its committed design descriptions are what `designs/grade.py` writes |
| `make place`, `make route`, `make eco`, `make gds`, `make views` | the partition through one stage; the ECO stage repairs the routed database on its extracted wires and reroutes only the touched nets; LEF and timing views one corner a session |
| `make cluster-place`, `make cluster-route`, `make cluster-eco`, `make cluster-gds` | the cluster through one stage |
| `make signoff` | the 995 MHz releases (with `GRADE=1100`, the grade, see below): both levels from synthesis to GDS and the release 1.1 ECO, then in phases the sign-off command on the partition (beside the survivor proofs), on both clusters side by side, with figures recorded (`SIGNOFF_FLAGS`, `--record` by default), and the project's own checks on both clusters' netlists and layouts; outside CI |
| `make eco-route`, `make eco-gds`, `make signoff-cluster-eco`, `make own-checks-eco` | the release 1.1 ECO: the patched copy of the sources and its synthesis, the ECO script on the released routed cluster, its sign-off with the `[frozen]` table, and the own checks on its netlist and layout |
| `make ... GRADE=1100` | any target for the 1.1 GHz grade, in folders of its own (`build/*_1100`); `make signoff GRADE=1100` builds release 1.1's routed cluster (the grade's frozen reference), then both levels of the grade, signs them off (`--record`) and runs the own checks, with the layout checks beside the partition's sign-off and the exact IR run after the cluster's; `make handoff GRADE=1100` writes `build/handoff_1100` |
| `make grade-designs GRADE=1100` | writes the grade's design descriptions, `designs/*_1100.json`, from the grade's period and release 1.1's patched sources; they are committed with the generator |
| `make row-tags-netlist` | the patched bench's row tag run on a final cluster netlist (`ROW_TAG_CLUSTER_NETLIST`, release 1.1's by default), which must fail on release 1.0.1's |
| `make mutant-proofs` | the proofs of the mutant survivors, with their control patches |
| `make handoff`, `make handoff-eco` | the hand-off views of the final build in `build/handoff/` (release 1.1: `build/handoff_eco/`) with their manifest: both levels' GDS, the partition's LEF and Liberty at SS, TT and FF, netlists, SPEF, SDC per mode, clock latency reports and the IR maps at both loads |
| `make flat-timing` | setup and hold across the hierarchy at SS and FF, with every partition's SPEF under its instance; fails on a net without parasitics that no stated rule explains |
| `make ir-exact` | static IR drop of the top's routed grid and eight copies of the partition's, solved flat per rail at 1.25 times peak, at the specification's load and at the conservative load, with maps per rail and the worst drop per placement |
| `make ir-grid` | the top's grid alone, each partition a sink at its pins |
| `make latency` | the snapshot move and same-context bin timing runs on RTL and the final netlists |
| `make scan-check-partition`, `make scan-check-cluster` | scan shift through every chain (final netlists with `PARTITION_NETLIST`, `CLUSTER_NETLIST`) |
| `make bist-check-cluster` | the memory BIST of all 40 macros on the final netlists, and a planted fault reported at its memory |
| `make xcheck-partition`, `make xcheck-cluster` | the four-state reset simulation |
| `make floorplan-check` | the placed levels against the floorplan and scan targets |
| `make model` | the Murphi model of the snapshot ring and the merger (needs `rumur`) |
| `checks/drc_windows.py` | which DRC windows each of the sign-off command's draws read, and their union |
| `checks/eco_windows.py` | which DRC windows hold an ECO's added cells and routed-again nets, and how many of them the draws read |
| `checks/paths.tcl`, `checks/clock_leaves.tcl` | the worst setup paths of a routed level at one corner (the partition alone or the cluster flat), and the load, slew and latency of each clock leaf of a routed cluster, in OpenSTA |

A stage is redone when the content of its inputs changes. `tools/` holds
everything that is specific to one tool.

## Releases

| Release | Commit | Figures |
|---|---|---|
| 1.0 | 12d8c97 | `signoff-clean-1` and `release-1.0`, build of commit 50c5cf4 |
| 1.0.1 | 7b50f47 (tag `release-1.0.1`) | `signoff-clean-3`, build of commit 7b50f47 in one call; the databases are release 1.0's |
| 1.1 | 7b50f47 (tag `release-1.1`), the ECO of `eco/` on release 1.0.1's cluster | `signoff-clean-3` and `eco-row-tags-1` |
| 1.2, the 1.1 GHz grade (not signed off) | main; no tag, as no clean run of record was made | `grade-1100-closure-1` and `grade-1100-signoff-1`, one build folder of commits 921999c to 440e81d; `release-runs-1` |

Both tags named commit 8f5e685 until the run of 7b50f47; the two commits
differ in the records and in the partition's sign-off patience alone.
Commits after 7b50f47 keep the 995 MHz releases' RTL, constraints, layout
scripts and limits as they were: they add the grade, its records and
checks, and make variables that name the same files for the releases; the
releases' build of 2026-12-21 from commit f30e465 gave the GDS checksums
of `signoff-clean-3`.

`make signoff` takes the grade as a make variable: without it, it builds and
signs off the 995 MHz releases as before (2 h 50 min in `signoff-clean-3`);
with `GRADE=1100`, the grade. One call for both would take about 4 h 50 min
by the phases of these runs (the releases' layouts 30 min, the partitions'
sign-off 40, two clusters side by side 90, the third cluster beside the own
checks 90, the grade's own checks and IR 40), too long to leave a session
room for its records, so each of the two calls is a run of record.
