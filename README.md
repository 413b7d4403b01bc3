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

![The cluster after placement: P0 to P3 north, P7 to P4 south around the PLL keep-out](runs/cluster_place.png)

The specification is in `doc/` (reStructuredText): the plan, the interface
(every port, word format, register and reset outcome), the microarchitecture,
the workload derivation, the design review and the integration notes.

## Status

RTL freeze is declared (commit c0ed00c); the plan's section "Outlines at RTL
freeze" derives the outlines that 53% utilization gives: the partition is
106.272 x 106.380 um and the top 520.56 x 259.74 um. Both levels are
synthesized at full size, placed on their designed floorplans, routed and
streamed to GDS with their hand-off views. The partition passes its whole
sign-off run from a clean build, SIGNOFF PASS with 29 checks
(`runs/signoff-partition-3.rst`) and again with the bench's new runs
(`runs/signoff-partition-4.rst`), and the cluster's whole run on the routed
partitions' views and GDS ends in SIGNOFF PASS with 29 checks
(`runs/signoff-cluster-3.rst`). Flat timing across the hierarchy, scan shift
through every chain, the BIST of all 40 memories and the hierarchical IR run
pass on the final netlists and layouts. These runs were made stage by stage
on one build; `make signoff`, which makes them in one go from a clean
checkout, has not yet been run as a whole, so the design is not yet declared
signed off. What stays open is listed in `signoff/pending` with its figure:
the mutants that no port shows, each with its reason.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 995 MHz at SS with 5% OCV, every mode and corner | setup +30.8 ps, hold +7.2 ps | `signoff-partition-4` |
| Core clock, cluster | same | setup +11.7 ps, hold +6.3 ps | `signoff-cluster-3` |
| Cluster across the hierarchy | setup and hold met flat | setup +33.4 ps, hold +22.6 ps at SS; +284.8 ps, +6.6 ps at FF | `flat-1` (layout of f298b82) |
| Partition cells | about 27,000 planned | 33,468 synthesized with `LANES` 2 (plan corrected to about 33,000) | `lanes`, `signoff-partition-3` |
| Top cells of its own | about 10,000 planned | 5,913 synthesized | `signoff-cluster-3` |
| Partition utilization | 53%, near square | 53% at the floorplan (106.27 x 106.38 um), 59% placed | `make floorplan-check` on `cluster-route-2` |
| Top channels | at most 12 um | 10.8 um | `cluster-route-2` |
| SLVT share | at most 35% of cells | partition 3.5%, top 10.0% of placed logic cells | `make floorplan-check` on `cluster-route-2` |
| Static IR drop, partition | 0.4% at peak (0.5% at 1.25x) | 0.32% at 40.9 mW; fed only at the top's vias 0.48% at 1.25x | `signoff-partition-3`, `ir-hier-1` |
| Static IR drop, top | 2.0% at peak (2.5% at 1.25x) | 1.63% at 331 mW; with the partitions' grids 2.48% in all (VDD, P5) at 1.25x, against 3.0% for both levels | `signoff-cluster-3`, `ir-hier-1` |
| Power | none stated | partition 40.9 mW, cluster 331.3 mW in the workload run at TT | `signoff-partition-4`, `signoff-cluster-3` |
| Partition throughput | 275 pixels per kcycle | 396 | `signoff-partition-4` (bench `test=workload`) |
| Cluster throughput | 2,000 pixels per kcycle | 3,158 | `signoff-cluster-3` (bench `test=workload`) |
| Clock tree, partition | slew at most 60 ps at TT | 24 ps; latency 256 ps at SS, skew 20 ps | `signoff-partition-2`, `signoff-partition-3` |
| Clock tree, cluster | slew at most 60 ps at TT | 24 ps; latency 591 ps at SS, skew 26 ps | `signoff-cluster-3` |
| Scan | 8 chains a partition, 17 at the top | 8 of 827 or 828 flops; 16 of 3,416 or 3,417 and one of 81; every chain shifts on the routed netlists of both levels | `cluster-route-2` |
| Memory BIST | all 40 macros, shown on the final netlist | all 40 pass on the routed netlists of both levels; a stuck cell planted in one memory is reported at that memory alone, in five runs over every memory kind | `make bist-check-cluster` on `cluster-route-2` |
| Coverage, mutants | the sign-off command's bars | partition 99.6% lines, 96.7% of mutants; cluster 99.2% lines, 90.0% of mutants | `signoff-partition-4`, `signoff-cluster-3` |

Figures come from the runs recorded in `runs/`, on the builds of commits
d97aa20 (partition) and f298b82 (cluster); later commits change neither
layout. Figures that involve the memories rest on their typical-only
timing views and on the power that the specification assumes for them, so
they are estimates.

## Building

The project needs the sign-off command `signoff` (1.6d), the chip tools that
`tools/README.rst` lists, Verilator 5 and Python 3. `build/` is made by the
flow and is never committed.

| Command | What it does |
|---|---|
| `make -j3 ci` | the test command (`.ci/run`): the sign-off command's lock, design, bench, coverage and mutant checks of both levels; the partition through global placement with its floorplan and scan check and its equivalence with the RTL; the early constraint checks of both levels (the cluster on a synthesis with the partition as a black box); the four-state reset checks |
| `make place`, `make route`, `make eco`, `make gds`, `make views` | the partition through one stage; the ECO stage repairs the routed database on its extracted wires and reroutes only the touched nets; LEF and timing views one corner a session |
| `make cluster-place`, `make cluster-route`, `make cluster-eco`, `make cluster-gds` | the cluster through one stage |
| `make -k signoff` | both levels from synthesis to GDS, the sign-off command on each level with its figures recorded (`SIGNOFF_FLAGS`, `--record` by default), then the project's own checks on the final netlists and layouts; outside CI, about two and a half hours |
| `make handoff` | the hand-off views of the final build in `build/handoff/` with their manifest: both levels' GDS, the partition's LEF and Liberty at SS, TT and FF, netlists, SPEF, SDC per mode, clock latency reports and the IR maps |
| `make flat-timing` | setup and hold across the hierarchy at SS and FF, with every partition's SPEF under its instance; fails on a net without parasitics that no stated rule explains |
| `make ir-exact` | static IR drop of the top's routed grid and eight copies of the partition's, solved flat per rail at 1.25 times peak, with maps per rail and the worst drop per placement |
| `make ir-grid` | the top's grid alone, each partition a sink at its pins |
| `make latency` | the snapshot move and same-context bin timing runs on RTL and the final netlists |
| `make scan-check-partition`, `make scan-check-cluster` | scan shift through every chain (final netlists with `PARTITION_NETLIST`, `CLUSTER_NETLIST`) |
| `make bist-check-cluster` | the memory BIST of all 40 macros on the final netlists, and a planted fault reported at its memory |
| `make xcheck-partition`, `make xcheck-cluster` | the four-state reset simulation |
| `make floorplan-check` | the placed levels against the floorplan and scan targets |
| `make model` | the Murphi model of the snapshot ring and the merger (needs `rumur`) |

A stage is redone when the content of its inputs changes. `tools/` holds
everything that is specific to one tool.
