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

| Target | Limit | Release 1.4, 995 MHz | Release 1.4, 1.1 GHz grade |
|---|---|---|---|
| Core clock, partition | 995 MHz at SS with 5% OCV (grade: 1.1 GHz) | setup +110.5 ps, hold +9.0 ps | setup +43.6 ps, hold +1.5 ps at 0.909 ns |
| Core clock, cluster | same | setup +29.4 ps, hold +13.0 ps | setup +21.4 ps, hold +13.0 ps at 0.909 ns |
| Cluster across the hierarchy | setup and hold met flat | SS +39.8 / +27.3 ps, FF +268.9 / +9.2 ps | SS +40.2 / +13.5 ps, FF +211.2 / +7.2 ps |
| Outline, partition | at most 11,306 um2 | 11,282.2 um2 (106.056 x 106.380 um) | the same outline |
| Outline, cluster | at most 135,211 um2 | 134,929.7 um2 (519.48 x 259.74 um) | the same; ports, pins and pin order frozen to the 995 MHz cluster's |
| Partition cells | about 27,000 planned | 29,245 with `LANES` 2, 429 of them clock gates (plan corrected to about 33,000 before the gates) | 29,246 |
| Top cells of its own | about 10,000 planned | 6,252, row tag registers included | 6,261 |
| Partition utilization | 53%, near square | 52.8% at the floorplan, 59.6% placed | 52.8% at the kept outline |
| Top channels | at most 12 um | 10.8 um | 10.8 um |
| SLVT share | at most 35% of cells | partition 5.0%, top 10.4% | partition 5.0%, top 9.9% |
| Static IR drop, partition | 0.4% at peak | 0.32% at 36.10 mW | 0.36% at 39.81 mW |
| Static IR drop, top | 2.0% at peak | 1.42% at 293.37 mW | 1.57% at 323.58 mW |
| Static IR drop, both levels | 3.0% at 1.25 times peak | VDD 2.440%, VSS 2.054% (conservative load); 1.028%, 1.077% (specification's) | VDD 2.703%, VSS 2.267%; 1.150%, 1.177% |
| Power | none stated (grade: goals 48 and 385 mW) | partition 36.10 mW, cluster 293.37 mW as the sign-off command counts them; 19.38 and 159.67 mW at the specification's load | partition 39.81 mW, cluster 323.58 mW |
| Throughput | 275 pixels per kcycle a partition, 2,000 the cluster | 396 and 3,157 | 396 and 3,157 |
| Snapshot move | at most 54 cycles | 42 cycles on the final netlists | 42 cycles |
| Same-context bins | one a cycle | 320 bins in 320 cycles | 320 in 320 |
| Row tag registers | read as the interface specifies | the bench's `row_tags` run passes on the final netlist and fails on a cluster without the registers | passes on the grade's final netlist and fails without the registers |
| Function benches | every run passes | all pass | all pass |
| Coverage, mutants | the sign-off command's bars | partition 99.6% of lines, 100% of mutants; cluster 99.3% of lines, 90.0% of mutants | same |
| Clock tree, partition | slew at most 60 ps at TT | 26.1 ps; latency 268 ps, skew 35.7 ps | 25.5 ps; 263 ps, 31.9 ps |
| Clock tree, cluster | slew at most 60 ps at TT | 22.7 ps; latency 585 ps, skew 21.9 ps | 20.6 ps; 582 ps, 17.5 ps |
| Scan | 8 chains a partition, 17 at the top | 8 of 955 or 956 flops; 16 of 3,932 to 3,934 and one of 79; every chain shifts | the same chains |
| Memory BIST | all 40 macros on the final netlist | all 40 pass; five planted faults each reported at its memory | same |
| DRC | no class beyond a stock block's | 0 beyond the stock rules; 94 of the partition's 121 windows and 424 of the cluster's 1,352 read over five and two draws (`drc-draws-4`) | 0 beyond the stock rules; 36 and 271 windows, the default draw alone |

Every figure comes from the runs of record of release 1.4
(`runs/release-1.4-runs.rst`): `make signoff` with the sign-off command's
`--record`, the own checks and `make handoff`, each grade in a fresh clone of
commit 9585965. Figures that involve the memories are estimates. The figures
of releases 1.0.1 to 1.3 are in `runs/release-1.2-runs.rst` and
`runs/release-1.3-runs.rst`.

## Status

Release 1.4 is the design on main: release 1.3's RTL, with the row tag
registers in the sources and the six faults of release 1.2 mended (design
review, H1 to H6, `runs/faults-h-1.rst`), synthesized with the partition's
enabled registers behind clock gates. The second shadow copy that mends H1
had grown the partition past the die-area goals (12,338 um2 against 11,306,
and the cluster 145,217 um2 against 135,211). Of two attempts
(`runs/die-area-1.rst`), storing the copies as latest and earlier saved
17 um2 and missed. Clock gates in place of the multiplexers that hold the
registers' words saved 544 um2, and met both goals at the plan's 53%
utilization. The 1.1 GHz grade (`make GRADE=1100`) drops in for the 995 MHz
cluster.

Both configurations were laid out from synthesis and run through the
sign-off command and the own checks (`runs/release-1.4-runs.rst`). The
sign-off command reads SIGNOFF PASS on all four configurations, with no
pending row, and every own check passes. Release 1.4 is signed off: both
configurations were built again from a fresh clone of commit e25fea6 (tag
`release-1.4`) and read SIGNOFF PASS on all four configurations under the
release bars, with the same GDS checksums.

The ECO of release 1.1 is out of the build and CI. Its make file, script,
patch and sign-off configuration (`mk/eco.mk`, `eco/`,
`signoff/cabac_cluster_eco.toml`) stay in the tree and run at commit 0cd47f9
(tag `release-1.2`), where releases 1.0.1 to 1.2 are signed off under the
release bars (`runs/release-1.2-runs.rst`).

Open:

* DRC reads a sample of windows: 77.7% of the 995 MHz partition's die and
  31.4% of the cluster's (`runs/drc-draws-4.rst`), and of the grade's
  layouts the default draw alone. Cluster seeds 2 to 4 were not run.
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
| `make bump-sources`, `make bumps-check` | write the sign-off command's power sources under the bumps of the 995 MHz cluster's floorplanned die into `signoff/cabac_cluster.bumps.toml` (committed with its generator); the check, which runs before the cluster's sign-off, fails where the committed file is not what that die gives |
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
| 1.4: the partition's enabled registers behind clock gates, within the die-area goals | e25fea6 (tag `release-1.4`), laid out first at 9585965 | `release-1.4-runs`, `die-area-1` |

Release 1.2 keeps the layouts of releases 1.0.1 and 1.1: its build gave
their GDS checksums. The table's figures are those of release 1.4
(`release-1.4-runs`).
