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

The design is signed off: one `make -k signoff` from a clean checkout of
commit 50c5cf4 built both levels through a post-route ECO stage, and both
sign-off runs of that build end in SIGNOFF PASS (`runs/signoff-clean-1.rst`).
The project's own checks pass on the same build: scan shift through all 8
and 17 chains, the BIST of all 40 memories, the latency runs, four-state
reset, flat timing across the hierarchy, the floorplan and scan targets with
the SLVT share and channels, the exact IR run on the routed grids, and
equivalence of the placed partition. The release runs (`--release`) of both
levels on that build also end in SIGNOFF PASS, with 29 and 30 checks, the
record check among them (`runs/release-1.0.rst`). Release 1.0 is commit
12d8c97, which adds that record; the commits after 50c5cf4 change no RTL,
bench, constraint or flow file, only records and documents.

Open, in `signoff/pending`: the mutants that survive the sign-off command's
draw, one in the partition and six in the cluster. Six are judged
equivalent by reasoning and one changes only cycle timing; none is proved or
killed yet (finding F5 of the design review). The mutant checks pass with
them, because 96.7% and 90.0% of the mutants are caught against bars of
85%.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 995 MHz at SS with 5% OCV, every mode and corner | setup +41.2 ps, hold +7.2 ps | `signoff-clean-1` |
| Core clock, cluster | same | setup +38.2 ps, hold +7.5 ps | `signoff-clean-1` |
| Cluster across the hierarchy | setup and hold met flat | setup +56.8 ps, hold +22.6 ps at SS; +301.4 ps, +7.1 ps at FF; every net annotated or in a stated class | `signoff-clean-1` (`make flat-timing`) |
| Outline, partition | at most 11,306 um2 | 11,305.2 um2 (106.272 x 106.380 um) | `signoff-clean-1` |
| Outline, cluster | at most 135,211 um2 | 135,210.3 um2 (520.56 x 259.74 um) | `signoff-clean-1` |
| Partition cells | about 27,000 planned | 33,468 synthesized with `LANES` 2 (plan corrected to about 33,000) | `lanes`, `signoff-clean-1` |
| Top cells of its own | about 10,000 planned | 5,910 synthesized | `signoff-clean-1` |
| Partition utilization | 53%, near square | 53% at the floorplan, 59.1% placed | `signoff-clean-1` (`make floorplan-check`) |
| Top channels | at most 12 um | 10.8 um | `signoff-clean-1` (`make floorplan-check`) |
| SLVT share | at most 35% of cells | partition 3.5%, top 10.4% of placed logic cells | `signoff-clean-1` (`make floorplan-check`) |
| Static IR drop, partition | 0.4% at peak | 0.32% at 40.86 mW | `signoff-clean-1` |
| Static IR drop, top | 2.0% at peak | 1.57% at 331.26 mW | `signoff-clean-1` |
| Static IR drop, both levels | 3.0% at 1.25 times peak | VDD 2.429% (15.30 mV, P5), VSS 2.109% (13.29 mV, P7), exact flat solve of the routed grids | `signoff-clean-1` (`make ir-exact`) |
| Power | none stated | partition 40.86 mW, cluster 331.26 mW in the workload run at TT | `signoff-clean-1` |
| Partition throughput | 275 pixels per kcycle | 396 | `signoff-clean-1` (bench `test=workload`) |
| Cluster throughput | 2,000 pixels per kcycle | 3,158 | `signoff-clean-1` (bench `test=workload`) |
| Snapshot move | at most 54 cycles | 42 cycles, every move on RTL and final netlists | `signoff-clean-1` (`make latency-netlist`) |
| Same-context bins | one a cycle with the forwarded state | 320 bins in 320 cycles | `signoff-clean-1` (`make latency-netlist`) |
| Clock tree, partition | slew at most 60 ps at TT | 24.3 ps; latency 256 ps at SS, skew 19.6 ps | `signoff-clean-1` |
| Clock tree, cluster | slew at most 60 ps at TT | 23.4 ps; latency 566 ps at SS, skew 32.7 ps | `signoff-clean-1` |
| Scan | 8 chains a partition, 17 at the top | 8 of 827 or 828 flops; 16 of 3,416 or 3,417 and one of 81; every chain shifts on the final netlists | `signoff-clean-1` (`make scan-check-*`) |
| Memory BIST | all 40 macros, shown on the final netlist | all 40 pass on the final netlists; a stuck cell planted in one memory is reported at that memory alone, in five runs over every memory kind | `signoff-clean-1` (`make bist-check-cluster`) |
| Coverage, mutants | the sign-off command's bars | partition 99.6% lines, 96.7% of mutants; cluster 99.2% lines, 90.0% of mutants | `signoff-clean-1` |
| DRC | no class beyond a stock block's | 0 markers beyond the stock rules, in 36 of 121 partition windows and 276 of 1,378 cluster windows | `signoff-clean-1` |

Figures that involve the memories rest on their typical-only timing views
and on the power that the specification assumes for them, so they are
estimates. The sign-off command's DRC reads a sample of the windows, so most
of the cluster's windows have not been read by any run.

The hand-off views are built by `make handoff` from the final databases
(see `doc/integration.rst`); the release record lists their manifest.

## Building

The project needs the sign-off command `signoff` (1.6d), which is the
project's sign-off, the chip tools that `tools/README.rst` lists, Verilator 5,
ngspice and Python 3. `build/` is made by the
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
