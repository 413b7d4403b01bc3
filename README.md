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

The design is not signed off. Both levels are synthesized at full size,
placed on their designed floorplans, routed and streamed to GDS. The routed
partition is signed off at its own level: its last whole run on one layout
ended in SIGNOFF PASS, 29 checks passed (`runs/signoff-partition-2.rst`). The cluster's first whole sign-off
run passed 21 checks and failed equivalence on the partitions' scan inputs,
which layout stitches, and its crossings before they were listed
(`runs/signoff-cluster-1.rst`); flat timing across the hierarchy misses hold
by 40 ps. RTL freeze is not declared. Open items, with their figures, are in
`signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 995 MHz at SS with 5% OCV, every mode and corner | setup +30.8 ps, hold +7.2 ps (sign-off) | `signoff-partition-2` |
| Core clock, cluster | same | by the partition views: setup +269 ps, hold +11 ps (sign-off); the flow read -13.0 ps | `signoff-cluster-1`, `cluster-route-1` |
| Partition cells | about 27,000 planned | 33,468 synthesized with `LANES` 2 | `lanes` |
| Top cells of its own | about 10,000 planned | 5,925 synthesized | `place-3` |
| Partition utilization | 53%, near square | 53% at the floorplan (106.2 x 106.4 um), 61% placed | `signoff-partition-2` |
| Top channels | at most 12 um | 10.8 um | `place-3` |
| SLVT share | at most 35% of cells | partition 2.5%, top 0.0% of placed cells | `place-3` |
| Static IR drop, partition | 0.4% at peak (0.5% at 1.25x) | 0.32% at 40.9 mW | `signoff-partition-2` |
| Static IR drop, top | 2.0% at peak (2.5% at 1.25x) | grid only: 2.13% (VDD, P6) at 1.25x the measured 41 mW a partition | `ir-grid-2` |
| Partition throughput | 275 pixels per kcycle | 401 | bench `test=workload` |
| Cluster throughput | 2,000 pixels per kcycle | 3,201 | bench `test=workload` |
| Clock tree, partition | slew at most 60 ps at TT | 24 ps; latency 256 ps, skew 20 ps | `signoff-partition-2` |
| Cluster across the hierarchy | setup and hold met flat | setup +11.5 ps, hold -40.3 ps at SS, -27.4 ps at FF | `cluster-route-1` |
| Scan | 8 chains a partition, 17 at the top | 8 of 827 or 828 flops; 16 of 3,416 or 3,417 and one of 81; every chain shifts on the routed netlists of both levels | `cluster-route-1` |
| Memory BIST | all 40 macros, shown on the final netlist | partition runs `bist` and `bist_fault` pass on RTL and, in gate simulation, on the final partition netlist | `signoff-partition-2` |

Figures come from the runs recorded in `runs/`, on the commit that adds this
table. Figures that involve the memories rest on their typical-only timing
views and on the power that the specification assumes for them, so they are
estimates.

## Building

The project needs the sign-off command `signoff` (1.6d), the chip tools that
`tools/README.rst` lists, Verilator 5 and Python 3. `build/` is made by the
flow and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench and mutant checks of both levels; the partition through routing and the cluster through placement with their checks; the early constraint checks; the four-state reset checks; and the equivalence of the placed partition with its RTL |
| `make place`, `make route`, `make gds` | the partition through one stage |
| `make cluster-place`, `make cluster-route`, `make cluster-gds` | the cluster through one stage |
| `make ir-grid` | the grid-only IR run of the top, with maps per rail |
| `make model` | the Murphi model of the snapshot ring and the merger (needs `rumur`) |
| `make scan-check-partition` | scan shift through every chain of the placed partition |

A stage is redone when the content of its inputs changes. `tools/` holds
everything that is specific to one tool.
