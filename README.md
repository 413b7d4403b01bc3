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

| Target | Limit | Release 1.0.1 | Release 1.1 (ECO) | Release 1.2 (1.1 GHz grade) |
|---|---|---|---|---|
| Core clock, partition | 995 MHz at SS with 5% OCV (grade: 1.1 GHz) | setup +41.2 ps, hold +7.2 ps | same partition | setup +32.3 ps, hold +8.1 ps at 0.909 ns |
| Core clock, cluster | same | setup +38.2 ps, hold +7.5 ps | setup +36.4 ps, hold +6.3 ps | setup +25.6 ps, hold +12.9 ps at 0.909 ns |
| Cluster across the hierarchy | setup and hold met flat | SS +56.8 / +22.6 ps, FF +301.4 / +7.1 ps | SS +56.8 / +22.6 ps, FF +293.2 / +6.1 ps | SS +40.1 / +29.1 ps, FF +232.0 / +5.7 ps |
| Outline, partition | at most 11,306 um2 | 11,305.2 um2 (106.272 x 106.380 um) | same | same outline |
| Outline, cluster | at most 135,211 um2 | 135,210.3 um2 (520.56 x 259.74 um) | same, frozen | same; ports, pins and pin order frozen to release 1.1's |
| Partition cells | about 27,000 planned | 33,468 with `LANES` 2 (plan corrected to about 33,000) | same | 33,427 |
| Top cells of its own | about 10,000 planned | 5,910 | 6,283, and 608 added by the ECO | 6,282 |
| ECO | no start cell moved or removed | | 608 added, 0 moved, 0 removed, 0 resized, 980 nets rerouted | none, built from synthesis |
| Partition utilization | 53%, near square | 53% at the floorplan, 59.1% placed | same | 53.0%, 59.3% placed |
| Top channels | at most 12 um | 10.8 um | 10.8 um | 10.8 um |
| SLVT share | at most 35% of cells | partition 3.5%, top 10.4% | top 6.5% | partition 4.6%, top 10.0% |
| Static IR drop, partition | 0.4% at peak | 0.32% at 40.86 mW | same | 0.36% at 45.10 mW |
| Static IR drop, top | 2.0% at peak | 1.57% at 331.26 mW | 1.57% at 331.42 mW | 1.73% at 365.98 mW |
| Static IR drop, both levels | 3.0% at 1.25 times peak | VDD 2.429%, VSS 2.109% (conservative load); 1.133%, 1.200% (specification's) | VDD 2.430%, VSS 2.110%; 1.133%, 1.200% | VDD 2.696%, VSS 2.305%; 1.220%, 1.321% |
| Power | none stated (grade: goals 48 and 385 mW) | partition 40.86 mW, cluster 331.26 mW as the sign-off command counts them; 24.15 and 197.54 mW at the specification's load | cluster 331.42 mW | partition 45.10 mW, cluster 365.98 mW; 26.71 and 218.85 mW at the specification's load |
| Throughput | 275 pixels per kcycle a partition, 2,000 the cluster | 396 and 3,158 | 3,158 | 396 and 3,158 |
| Snapshot move | at most 54 cycles | 42 cycles on RTL and final netlists | 42 cycles | 42 cycles |
| Same-context bins | one a cycle | 320 bins in 320 cycles | same partition | 320 in 320 |
| Row tag registers | read as the interface specifies | none | the patched bench's `row_tags` run passes on the final netlist and fails on release 1.0.1's | passes on the grade's final netlist |
| Function benches | every run passes | all pass | all pass | all pass |
| Coverage, mutants | the sign-off command's bars | partition 99.6% of lines, 96.7% of mutants; cluster 99.3% of lines, 90.0% of mutants | 99.3% of lines, 90.0% of mutants | partition 99.6%, 96.7%; cluster 99.3%, 90.0% |
| Clock tree, partition | slew at most 60 ps at TT | 24.3 ps; latency 256 ps, skew 19.6 ps | same | 24.2 ps; 259 ps, 15.9 ps |
| Clock tree, cluster | slew at most 60 ps at TT | 23.4 ps; latency 566 ps, skew 32.7 ps | 40.4 ps; 568 ps, 41.1 ps | 19.4 ps; 581 ps, 15.8 ps |
| Scan | 8 chains a partition, 17 at the top | 8 of 827 or 828 flops; 16 of 3,416 or 3,417 and one of 81; every chain shifts | 16 of 3,423 and one of 81 | 8 of 827 or 828; 16 of 3,422 or 3,423 and one of 81 |
| Memory BIST | all 40 macros on the final netlist | all 40 pass; five planted faults each reported at its memory | same | same |
| DRC | no class beyond a stock block's | 0 beyond the stock rules; 90 of the partition's 121 windows and 729 of the cluster's 1,378 read | 0 beyond the stock rules; its default draw and seed 1 read 426 of 1,378 windows, 123 of the 184 that hold its changes | 0 beyond the stock rules; partition 104 of 121 over thirteen draws, cluster 435 of 1,378 over two |

Every figure comes from the runs of record of release 1.2 at commit 0cd47f9
(`runs/release-1.2-runs.rst`), from the sign-off command and the own
checks, except the DRC windows, which are counted over the draws of
`runs/drc-draws-1.rst` to `runs/drc-draws-3.rst`. Figures that involve the
memories are estimates.

## Status

Release 1.0.1 is the 995 MHz partition and cluster. Release 1.1 adds four
read-only row tag registers to that cluster, as an ECO on its routed
database. Release 1.2 adds the 1.1 GHz speed grade, release 1.1's design
built from synthesis at 0.909 ns as a drop-in for it, and corrects the
cluster bench's `registers` run for all releases (design review, G1).
These five configurations are signed off under the release bars, at commit
0cd47f9 (tag `release-1.2`), in the runs of `runs/release-1.2-runs.rst`,
and the table's figures are theirs.

The sources on main are release 1.3, not yet laid out. They hold the row tag
registers, so the 995 MHz cluster is built with them from synthesis, and the
grade drops in for that cluster. The ECO's make file, script, patch and
sign-off configuration (`mk/eco.mk`, `eco/`, `signoff/cabac_cluster_eco.toml`)
stay in the tree outside the build and CI, and run at commit 0cd47f9.
Release 1.3 mends six faults of release 1.2 (design review, H1 to H6), each
with a bench test that fails on release 1.2's RTL and passes on the mended
RTL (`runs/faults-h-1.rst`):

* overlapping pricing candidates held the shadow retake, so coding stopped
  for as long as they lasted; the partition now keeps two shadow copies;
* `sts_idle` read 1 while a row was open before its first bin, so a BIST
  start was accepted and the row was lost;
* a first beat held in the pricing ingress was priced against a copy
  retaken after it was accepted;
* a CONTROL write that waited through the core reset cleared STATUS bit 16
  and started no BIST (F11); it is now refused;
* after a short core reset, `reg_ack` could fall and rise again for the
  same access;
* a link port could still take or give a beat at the edge at which the
  core reset resets the logic behind it.

Open:

* Release 1.3 has no layout of record yet: the 995 MHz cluster with its row
  tags and the 1.1 GHz grade are to be laid out and signed off from the
  sources. The mended partition synthesizes to 35,779 cells (33,473
  before), so its outline at the planned 53% utilization grows past the
  die-area goal of 11,306 um2.
* DRC reads a sample of windows, and 47% to 69% of each cluster's die has
  not been read by any draw (`runs/drc-draws-3.rst`).
* The figures that rest on the memories' typical-only views, their assumed
  power, ideal bumps and static IR are estimates (`doc/integration.rst`,
  Estimates).

## Building

The project needs the sign-off command `signoff` (1.6d), which is the
project's sign-off, the chip tools that `tools/README.rst` lists, Verilator 5,
ngspice and Python 3. `build/` is made by the
flow and is never committed.

| Command | What it does |
|---|---|
| `make -j3 ci` | the test command (`.ci/run`): the sign-off command's lock, design, bench, coverage and mutant checks of both levels; the partition through global placement with its floorplan and scan check and its equivalence with the RTL; the early constraint checks of both levels (the cluster on a synthesis with the partition as a black box); the four-state reset checks; and for each grade its lock and design checks, and a check that its committed design descriptions are what `designs/grade.py` writes |
| `make place`, `make route`, `make eco`, `make gds`, `make views` | the partition through one stage; the ECO stage repairs the routed database on its extracted wires and reroutes only the touched nets; LEF and timing views one corner a session |
| `make cluster-place`, `make cluster-route`, `make cluster-eco`, `make cluster-gds` | the cluster through one stage |
| `make signoff` | the 995 MHz releases (with `GRADE=1100`, the grade): every level from synthesis to GDS, the sign-off command on each configuration in phases (`--record` by default, the release bars with `RELEASE=1`), and the project's own checks on the final netlists and layouts; outside CI |
| `make ... GRADE=1100` | any target for the 1.1 GHz grade, in folders of its own (`build/*_1100`); `make signoff GRADE=1100` builds the 995 MHz routed cluster (the grade's frozen reference), then both levels of the grade, signs them off (`--record`) and runs the own checks, with the layout checks beside the partition's sign-off and the exact IR run after the cluster's; `make handoff GRADE=1100` writes `build/handoff_1100` |
| `make grade-designs GRADE=1100` | writes the grade's design descriptions, `designs/*_1100.json`, from the grade's period and the 995 MHz design descriptions; they are committed with the generator |
| `make row-tags-netlist` | the bench's row tag run on a final cluster netlist (`ROW_TAG_CLUSTER_NETLIST`, the 995 MHz cluster's by default), which must fail on a synthesis of the cluster without the row tag registers |
| `make mutant-proofs` | the proofs of the mutant survivors, with their control patches |
| `make handoff` | the hand-off views of the final build in `build/handoff/` with their manifest: both levels' GDS, the partition's LEF and Liberty at SS, TT and FF, netlists, SPEF, SDC per mode, clock latency reports and the IR maps at both loads |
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
| 1.0 | 12d8c97 | `signoff-clean-1`, `release-1.0` |
| 1.0.1 | 7b50f47 (tag `release-1.0.1`) | `signoff-clean-3` |
| 1.1 | 7b50f47 (tag `release-1.1`), with the ECO of `eco/` | `signoff-clean-3`, `eco-row-tags-1` |
| 1.2: the grade, and the corrected bench for all | 0cd47f9 (tag `release-1.2`) | `release-1.2-runs`; the grade's closure in `grade-1100-closure-1` |

Release 1.2 keeps the layouts of releases 1.0.1 and 1.1: its build gave
their GDS checksums. The table's figures are those of `release-1.2-runs`,
which equal the earlier runs' figures where the design is the same.
