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

Two releases stand on main. Release 1.0.1 is release 1.0 with what its
review left open closed: the mutant survivors proved, the memory power
stated as measured, further DRC draws, the clock skew traced, and the
interface's BIST start corrected. It changes no RTL, constraint or layout
script, so its databases are release 1.0's. Release 1.1 adds four read-only
row tag registers to the top, as an ECO on release 1.0.1's routed cluster
(`eco/`, `runs/eco-row-tags-1.rst`); the partitions are unchanged.

One call of `make -k signoff THREADS=6` in a fresh clone of commit 7b50f47
with an empty build folder (`runs/signoff-clean-3.rst`) built both levels
and the ECO, and ended with make's exit status 0 after 2 h 50 min. The
sign-off command ended in SIGNOFF PASS on the partition (28 checks), on the
release 1.0.1 cluster (29) and on the release 1.1 cluster (30, with its
`[frozen]` table and goals). The project's own checks pass on both
clusters: scan shift through every chain, the BIST of all 40 memories on
the final netlists, the latency runs, four-state reset, flat timing across
the hierarchy, the floorplan and scan targets, the exact IR run on the
routed grids at both memory loads, and equivalence of the placed partition.
Every figure of the three sign-off reports, and every own-check figure in
the table below, equals that of the earlier clean build of commit 1b8522f
(`runs/signoff-clean-2.rst`), and the GDS files have the same checksums.
The attempt before it, at commit 8f5e685 on a machine loaded with DRC
draws, failed the partition's RTL check on a time-out of its read of the
sources; 7b50f47 gives the partition's sign-off run the patience that the
clusters' runs had, and changes nothing else of the design or the flow.
Both releases are commit 7b50f47: the release 1.0.1 databases are what
make builds from its unchanged RTL and flow, and release 1.1 is the ECO
that make applies to them.

Open, in `signoff/pending`: one mutant survivor of the sign-off command's
draw, in `binarizer_packer`, which changes only cycle timing that the
interface leaves free (the six other survivors of release 1.0 are proved
equal, `runs/mutant-proofs-1.rst`). The DRC deck has read the union of
the draws, not the whole die: the default draw and four further draws of
each level read 74.4% of the partition's die and 52.9% of the cluster's,
with no marker beyond the stock rules (`runs/drc-draws-1.rst`). A CONTROL
write that waits through the core reset starts no BIST; the interface now
says so, and the RTL is unchanged (design review, F11).

| Target | Limit | Release 1.0.1 | Release 1.1 (ECO) | Run |
|---|---|---|---|---|
| Core clock, partition | 995 MHz at SS with 5% OCV, every mode and corner | setup +41.2 ps, hold +7.2 ps | same partition | `signoff-clean-3` |
| Core clock, cluster | same | setup +38.2 ps, hold +7.5 ps | setup +36.4 ps, hold +6.3 ps | `signoff-clean-3` |
| Cluster across the hierarchy | setup and hold met flat | setup +56.8 ps, hold +22.6 ps at SS; +301.4 ps, +7.1 ps at FF; every net annotated or in a stated class | setup +56.8 ps, hold +22.6 ps at SS; +293.2 ps, +6.1 ps at FF; the same classes | `signoff-clean-3` (`make flat-timing`) |
| Outline, partition | at most 11,306 um2 | 11,305.2 um2 (106.272 x 106.380 um) | same | `signoff-clean-3` |
| Outline, cluster | at most 135,211 um2 | 135,210.3 um2 (520.56 x 259.74 um) | same outline, frozen | `signoff-clean-3` |
| Partition cells | about 27,000 planned | 33,468 synthesized with `LANES` 2 (plan corrected to about 33,000) | same | `lanes`, `signoff-clean-3` |
| Top cells of its own | about 10,000 planned | 5,910 synthesized | 6,283 synthesized from the patched RTL; 608 cells added by the ECO | `signoff-clean-3`, `eco-row-tags-1` |
| ECO | no start cell moved or removed | | 608 added, 0 moved, 0 removed, 0 resized, 980 nets rerouted, against goals of 650, 0, 0 and 1,100 | `signoff-clean-3` |
| Partition utilization | 53%, near square | 53% at the floorplan, 59.1% placed | same | `signoff-clean-3` (`make floorplan-check`) |
| Top channels | at most 12 um | 10.8 um | 10.8 um (routed layout) | `signoff-clean-3` |
| SLVT share | at most 35% of cells | partition 3.5%, top 10.4% of placed logic cells | top 6.5% of the routed layout's logic cells (1,013 of 15,645) | `signoff-clean-3` |
| Static IR drop, partition | 0.4% at peak | 0.32% at 40.86 mW (conservative load) | same | `signoff-clean-3` |
| Static IR drop, top | 2.0% at peak | 1.57% at 331.26 mW (conservative load) | 1.57% at 331.42 mW (conservative load) | `signoff-clean-3` |
| Static IR drop, both levels | 3.0% at 1.25 times peak | specification's load: VDD 1.133%, VSS 1.200% (P5); conservative load: VDD 2.429% (P5), VSS 2.109% (P7) | specification's load: VDD 1.133%, VSS 1.200% (P5); conservative load: VDD 2.430% (P5), VSS 2.110% (P7) | `signoff-clean-3` (`make ir-exact`) |
| Power | none stated | partition 40.86 mW as the sign-off command counts it (cells 12.15, memories' Liberty 16.71, assumed memory power 12.0); 24.15 mW at the specification's load. Cluster 331.26 mW counted so, 197.54 mW at the specification's load | cluster 331.42 mW as the sign-off command counts it; the ECO adds 0.16 mW | `signoff-clean-3`, `ir-exact-2` |
| Partition throughput | 275 pixels per kcycle | 396 | same | `signoff-clean-3` (bench `test=workload`) |
| Cluster throughput | 2,000 pixels per kcycle | 3,158 | 3,158 | `signoff-clean-3` (bench `test=workload`) |
| Snapshot move | at most 54 cycles | 42 cycles, every move on RTL and final netlists | 42 cycles, every move on the ECO's netlist | `signoff-clean-3` (`make latency-netlist`) |
| Same-context bins | one a cycle with the forwarded state | 320 bins in 320 cycles | same partition | `signoff-clean-3` (`make latency-netlist`) |
| Clock tree, partition | slew at most 60 ps at TT | 24.3 ps; latency 256 ps at SS, skew 19.6 ps | same | `signoff-clean-3` |
| Clock tree, cluster | slew at most 60 ps at TT | 23.4 ps; latency 566 ps at SS, skew 32.7 ps | 40.4 ps; latency 568 ps at SS, skew 41.1 ps | `signoff-clean-3` |
| Scan | 8 chains a partition, 17 at the top | 8 of 827 or 828 flops; 16 of 3,416 or 3,417 and one of 81; every chain shifts on the final netlists | 16 of 3,423 and one of 81; every chain shifts on the ECO's netlist | `signoff-clean-3` (`make scan-check-*`) |
| Memory BIST | all 40 macros, shown on the final netlist | all 40 pass; a stuck cell planted in one memory is reported at that memory alone, in five runs over every memory kind | all 40 pass on the ECO's netlist; five planted faults each reported at its memory alone | `signoff-clean-3` (`make bist-check-cluster`) |
| Coverage, mutants | the sign-off command's bars | partition 99.6% lines, 96.7% of mutants; cluster 99.2% lines, 90.0% of mutants | 99.3% lines, 90.0% of mutants (the one mutant of the new logic in the draw is caught) | `signoff-clean-3` |
| DRC | no class beyond a stock block's | 0 markers beyond the stock rules in every draw; the union of the draws read 90 of the partition's 121 windows (74.4% of the die; default seed and seeds 1 to 4) and 729 of the cluster's 1,378 (52.9%; default seed and seeds 1 to 4); the rest is unread | 0 markers beyond the stock rules in the default draw of 276 windows | `signoff-clean-3`, `drc-draws-1` |

Figures that involve the memories rest on their typical-only timing views
and on assumed memory power, so they are estimates. The sign-off command's
power and IR figures add each memory's Liberty power to the power that the
specification assumes for it, so they lie above the specification's peak;
they stay as the sign-off figures, and the exact IR run gives both loads.
The DRC deck reads a sample of windows in each draw: the windows that no
draw read are named as a share of the die in `runs/drc-draws-1.rst` and
have not been read by any run.

The hand-off views are built by `make handoff` (release 1.0.1) and
`make handoff-eco` (release 1.1) from the final databases (see
`doc/integration.rst`).

## Building

The project needs the sign-off command `signoff` (1.6d), which is the
project's sign-off, the chip tools that `tools/README.rst` lists, Verilator 5,
ngspice and Python 3. `build/` is made by the
flow and is never committed.

| Command | What it does |
|---|---|
| `make -j3 ci` | the test command (`.ci/run`): the sign-off command's lock, design, bench, coverage and mutant checks of both levels, and the bench of the release 1.1 design; the partition through global placement with its floorplan and scan check and its equivalence with the RTL; the early constraint checks of both levels (the cluster on a synthesis with the partition as a black box); the four-state reset checks |
| `make place`, `make route`, `make eco`, `make gds`, `make views` | the partition through one stage; the ECO stage repairs the routed database on its extracted wires and reroutes only the touched nets; LEF and timing views one corner a session |
| `make cluster-place`, `make cluster-route`, `make cluster-eco`, `make cluster-gds` | the cluster through one stage |
| `make signoff` | both levels from synthesis to GDS and the release 1.1 ECO, then in phases the sign-off command on the partition (beside the survivor proofs), on both clusters side by side, with figures recorded (`SIGNOFF_FLAGS`, `--record` by default), and the project's own checks on both clusters' netlists and layouts; outside CI |
| `make eco-route`, `make eco-gds`, `make signoff-cluster-eco`, `make own-checks-eco` | the release 1.1 ECO: the patched copy of the sources and its synthesis, the ECO script on the released routed cluster, its sign-off with the `[frozen]` table, and the own checks on its netlist and layout |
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

A stage is redone when the content of its inputs changes. `tools/` holds
everything that is specific to one tool.

## Releases

| Release | Commit | Figures |
|---|---|---|
| 1.0 | 12d8c97 | `signoff-clean-1` and `release-1.0`, build of commit 50c5cf4 |
| 1.0.1 | 7b50f47 (tag `release-1.0.1`) | `signoff-clean-3`, build of commit 7b50f47 in one call; the databases are release 1.0's |
| 1.1 | 7b50f47 (tag `release-1.1`), the ECO of `eco/` on release 1.0.1's cluster | `signoff-clean-3` and `eco-row-tags-1` |

Both tags named commit 8f5e685 until the run of 7b50f47; the two commits
differ in the records and in the partition's sign-off patience alone.
Commits after 7b50f47 change only this README and the records.
