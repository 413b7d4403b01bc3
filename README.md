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

Milestone 1 is being closed: both levels are synthesized at full size and
placed on their designed floorplans with setup met at the slow corner. The
clock trees, routing, GDS and the whole sign-off run are not done yet, so the
design is not signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 995 MHz (1.005 ns) at SS with OCV | partition +79.2 ps, cluster +64.4 ps after placement, ideal clocks | `place-3` |
| Hold at SS and FF | 0 ps | not run (no clock tree) | |
| Partition cells | about 27,000 planned | 33,381 with `LANES` 2 | `lanes` |
| Top cells of its own | about 10,000 planned | 5,932 synthesized | `place-3` |
| Partition utilization | 53%, near square | 53% at the floorplan, 106.2 x 106.4 um | `place-3` |
| Top channels | at most 12 um | 10.8 um | `place-3` |
| SLVT share | at most 35% of cells | partition 2.5%, top 0.0% of placed cells | `place-3` |
| Static IR drop at 1.25x peak | 2.5% top plus 0.5% partition | top grid only: 1.05% (VDD, P6), partition power estimated | `ir-grid-1` |
| Partition throughput | 275 pixels per kcycle | 401 (bench workload) | bench, `test=workload` |
| Cluster throughput | 2,000 pixels per kcycle | 3,201 (bench workload) | bench, `test=workload` |
| Scan | 8 chains a partition, 17 at the top | 8 of 827 or 828 flops; 16 of 3,415 or 3,416 and one of 81 | `place-3` |
| Memory BIST | all 40 macros, shown on the final netlist | partition bench run `test=bist` on RTL | |

The figures come from the runs recorded in `runs/` on the commit that adds
this table. Figures of the macros rest on their typical-only timing views and
are estimates.

Open items are listed in `signoff/pending` with their figures.

## Building

The project needs the sign-off command `signoff` (1.6d), the chip tools that
`tools/README.rst` lists, Verilator 5 and Python 3. `build/` is made by the
flow and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design and bench checks of both levels, both levels through placement with their checks, the early constraint checks, the four-state reset checks and the equivalence of the placed partition with its RTL |
| `make place`, `make cluster-place` | one level through placement |
| `make ir-grid` | the grid-only IR run of the top, with maps per rail |
| `make model` | the Murphi model of the snapshot ring and the merger (needs `rumur`) |
| `make scan-check-partition` | scan shift through every chain of the placed partition |

A stage is redone when the content of its inputs changes. `tools/` holds
everything that is specific to one tool.
