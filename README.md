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

| Target | Limit | Release 1.3, 995 MHz | Release 1.3, 1.1 GHz grade |
|---|---|---|---|
| Core clock, partition | 995 MHz at SS with 5% OCV (grade: 1.1 GHz) | setup +47.4 ps, hold +7.3 ps | setup +25.3 ps, hold +10.6 ps at 0.909 ns |
| Core clock, cluster | same | setup +16.7 ps, hold +12.1 ps | setup +2.3 ps, hold +12.2 ps at 0.909 ns |
| Cluster across the hierarchy | setup and hold met flat | SS +44.0 / +23.3 ps, FF +263.8 / +7.3 ps | SS +27.5 / +25.3 ps, FF +201.4 / +10.7 ps |
| Outline, partition | at most 11,306 um2 | 12,338.3 um2 (110.916 x 111.240 um), missed, pending | same outline, missed, pending |
| Outline, cluster | at most 135,211 um2 | 145,217.4 um2 (538.92 x 269.46 um), missed, pending | same; ports, pins and pin order frozen to the 995 MHz cluster's |
| Partition cells | about 27,000 planned | 35,774 with `LANES` 2 (plan corrected to about 33,000 before the second shadow copy) | 35,908 |
| Top cells of its own | about 10,000 planned | 6,255, row tag registers included | 6,274 |
| Partition utilization | 53%, near square | 53% at the floorplan, 59.3% placed | 52.8% at the kept outline |
| Top channels | at most 12 um | 10.8 um | 10.8 um |
| SLVT share | at most 35% of cells | partition 4.6%, top 9.2% | partition 3.6%, top 8.9% |
| Static IR drop, partition | 0.4% at peak | 0.32% at 40.90 mW | 0.36% at 45.09 mW |
| Static IR drop, top | 2.0% at peak | 1.62% at 331.89 mW | 1.79% at 365.82 mW |
| Static IR drop, both levels | 3.0% at 1.25 times peak | VDD 2.360%, VSS 2.136% (conservative load); 1.294%, 1.177% (specification's) | VDD 2.611%, VSS 2.369%; 1.286%, 1.220% |
| Power | none stated (grade: goals 48 and 385 mW) | partition 40.90 mW, cluster 331.89 mW as the sign-off command counts them; 24.19 and 198.18 mW at the specification's load | partition 45.09 mW, cluster 365.82 mW |
| Throughput | 275 pixels per kcycle a partition, 2,000 the cluster | 396 and 3,157 | 396 and 3,157 |
| Snapshot move | at most 54 cycles | 42 cycles on the final netlists | 42 cycles |
| Same-context bins | one a cycle | 320 bins in 320 cycles | 320 in 320 |
| Row tag registers | read as the interface specifies | the bench's `row_tags` run passes on the final netlist and fails on a cluster without the registers | passes on the grade's final netlist and fails without the registers |
| Function benches | every run passes | all pass, the six fault runs of issue 30 included | all pass |
| Coverage, mutants | the sign-off command's bars | partition 99.6% of lines, 100% of mutants; cluster 99.3% of lines, 90.0% of mutants | same |
| Clock tree, partition | slew at most 60 ps at TT | 24.5 ps; latency 317 ps, skew 24.3 ps | 24.8 ps; 293 ps, 24.0 ps |
| Clock tree, cluster | slew at most 60 ps at TT | 22.7 ps; latency 638 ps, skew 17.4 ps | 23.6 ps; 693 ps, 22.2 ps |
| Scan | 8 chains a partition, 17 at the top | 8 of 955 or 956 flops; 16 of 3,933 or 3,934 and one of 79; every chain shifts | 8 of 955 or 956; 16 of 3,932 to 3,934 and one of 79 |
| Memory BIST | all 40 macros on the final netlist | all 40 pass; five planted faults each reported at its memory | same |
| DRC | no class beyond a stock block's | 0 beyond the stock rules; 36 of the partition's 144 windows and 292 of the cluster's 1,458 read | 0 beyond the stock rules, the same share read |

Every figure comes from the runs of record of release 1.3
(`runs/release-1.3-runs.rst`): the sign-off command and the own checks on
the 995 MHz build of commit c4ceec0, signed off again at 0c8626f, and on the
grade's build of commit a84bb59, its cluster signed off again at 0c8626f.
Figures that involve the memories are estimates. The figures of releases
1.0.1 to 1.2 are in `runs/release-1.2-runs.rst`.

## Status

Release 1.3 is the design on main. It holds the four read-only row tag
registers in the sources, so the 995 MHz cluster is built with them from
synthesis, and the 1.1 GHz grade (`make GRADE=1100`) drops in for that
cluster. It mends six faults of release 1.2 (design review, H1 to H6), each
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

Both configurations were laid out once from synthesis and run through the
sign-off command and the own checks (`runs/release-1.3-runs.rst`). Release
1.3 is not signed off: the sign-off command reads SIGNOFF OPEN on all four
configurations, with every check passed but the die-area goals, which stand
in `signoff/pending`. The second shadow copy adds 1,022 registers, and at
the plan's 53% utilization the partition's outline is 12,338 um2 against
11,306 and the cluster's 145,217 um2 against 135,211. Timing, IR drop,
throughput, the snapshot move and the same-context bin rate meet their
targets at both grades.

The ECO of release 1.1 is out of the build and CI. Its make file, script,
patch and sign-off configuration (`mk/eco.mk`, `eco/`,
`signoff/cabac_cluster_eco.toml`) stay in the tree and run at commit 0cd47f9
(tag `release-1.2`), where releases 1.0.1 to 1.2 are signed off under the
release bars (`runs/release-1.2-runs.rst`).

Open:

* The die-area goals of both levels at both grades (above).
* DRC reads a sample of windows. Release 1.3's layouts were read by the
  sign-off command's default draw alone (a quarter of the partition's
  windows and a fifth of the cluster's); no further seed was run.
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
| 1.3: the six faults mended, the row tags from synthesis | 0c8626f and later on main, not signed off (die area) | `release-1.3-runs`, `faults-h-1` |

Release 1.2 keeps the layouts of releases 1.0.1 and 1.1: its build gave
their GDS checksums. The table's figures are those of release 1.3
(`release-1.3-runs`).
