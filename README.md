# Piestewa-CGRA

Piestewa-CGRA is one cluster of an elastic dataflow array for a baseband and imaging SoC: eight identical tiles in two
rows of four, each with five processing elements (16 x 16 multiply, 40-bit accumulate) around a bufferless crossbar,
under a top level with two AXI4-Stream ingress and two egress ports, a configuration ring controller and a test
controller with five staggered shift groups. It is built in ASAP7 for 850 MHz at the slow corner (SS, 0.63 V, 100 C).
The tile is hardened once and placed eight times, all R0.

![Routed cluster of release 2.0: eight tiles, stream bands west and east, ring and test band south](runs/cluster_compact_layout.png)

## Release

Release 2.0 is the compact derivative: the low-power tile's netlist in an outline of its own, sized by the tile's
floorplan rule at 56% (68.58 um square, 6.0% less area), and the cluster after ECO 1 synthesized again from its patched
sources and laid out around that tile with bands sized from the cells that they hold (329.94 x 157.68 um, 8.5% less
area). Nothing in the function changes: RTL, testbench, ports, clocks, modes, pin order along each edge and the locked
limits are release 1.3's. Both levels give SIGNOFF PASS with every goal met: the compact tile (tile-c-01,
runs/tile_06_compact.rst) and the compact cluster (cluster-c-01, runs/cluster_06_compact.rst), whole sign-off runs
with `--record` on the layouts of commit 8b2dc6c. The project's own checks pass on both final netlists, and the IR drop
is judged at both bump phases of a 50 um step. The release run of 2.0, `make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release` in a fresh clone
at commit 98ec022 (runs/release_2_0.rst), passed all 22 steps in 74 minutes of step time: releases 1.2's and 1.3's DEFs
came out byte for byte, the compact DEFs equalled tile-c-01's and cluster-c-01's, both levels gave SIGNOFF PASS with
the release bars (29 and 31 checks, the record check among them), and every own check, IR phase run and view check
passed with the same figures. **Release 2.0 is signed off.**

Release 1.3 (the low-power tile in the released outline, under the cluster after ECO 1) stays buildable and is signed
off with its one listed exception, the tile's utilization of 52.7% at the floorplan (runs/release_1_3.rst); its two
DEFs still come out of `make` byte for byte, and `make signoff-release-1.3` and `make views-1.3` run its sign-offs and
write its views. Release 1.2, at commit e0b7a94, is the released tile under the cluster after ECO 1
(runs/release_1_2.rst), and `make signoff-release-1.2` runs its sign-offs. Release 1.1, at commit 4c86f44, is the
cluster without the ECO (runs/release_1_1.rst).

## Targets and results

| Target | Release 2.0 | Release 1.3 | From | State |
|---|---|---|---|---|
| Die area: tile at most 4,710 um2, cluster at most 52,500 um2 (this release's goals) | tile 4,703.2 um2, cluster 52,024.9 um2 | 5,004.2 um2, 56,857.8 um2 | sign-off, tile-c-01 and cluster-c-01 | met |
| Power on the FIR workload: tile at most 6.07 mW, cluster at most 52.81 mW | tile 6.024 mW, cluster 52.591 mW | 6.062 mW, 52.718 mW | sign-off power at TT | met |
| Setup and hold in func, shift and capture at SS and FF, 5% OCV: tile | setup +1.4 ps, hold +7.3 ps | +4.6 ps, +7.6 ps | tile sign-off | met |
| The same at the cluster, with the tile's views | setup +133.1 ps, hold +9.2 ps | +132.0 ps, +6.8 ps | cluster sign-off | met |
| Flat timing of both netlists, every mode, SS and FF, the binding check | setup +13.5 ps, hold +7.3 ps, no loop; hold difference 0.1 ps against 10 ps; every input of a gate timed alone, the timer at most 0.30 ps more optimistic than sign-off | +12.8 ps, +8.0 ps, no loop; 0.0 ps; 0.18 ps | `make compact-checks` | met |
| Tile utilization 56% within 2 points (the floorplan check) | 56.2% at the floorplan, 58.7% placed, 60.1% routed | 52.7% at the floorplan, not met, listed | own floorplan check | met |
| One FIR output per cycle (40 taps) | 1,000 cycles per 1,000 outputs | the same | bench, `+test=workload` | met |
| IR drop on the FIR workload: tile 0.6%, cluster 1.8%, so 3% at 1.25 times the power | tile 0.140% VDD, 0.127% VSS; cluster worst of both bump phases 1.316% VDD and 1.275% VSS (phase 1); 1.25 times the sum at most 1.82% | tile 0.125%, 0.121%; cluster 1.244%, 1.111% at one phase | tile-c-01, cluster-c-01, `make compact-ir-phases` | met |
| IR drop with every chain shifting at 100 MHz, 3% | tile 0.021%; cluster worst 0.405% VDD (phase 1) at 13.32 mW | 0.016%; 0.347% | `make compact-ir-phases` | met |
| SLVT at most 28% of cells | tile 8.7%, cluster 2.5% | 8.8%, 2.9% | own script, final netlists | met |
| Hold buffers under 8% of cell area | tile 0.78%, cluster 7.45% | 0.80%, 5.55% | own script, final layouts | met |
| Chains within 10% of each other | 1,242 to 1,308 flops, spread 5.0% | the same | own chain check | met |
| Shift simulation with all five groups staggered, final netlists | 18 chains, 1,326 bits, capture step with no unknown bit | the same | own shift check | met |
| Floorplan and scan check, both placed levels; the cluster's band floors | pass; west and east band rows 11.34 um wide, each under an M7 strap of both nets | tile outside the band | `make check-floorplan-compact` | met |
| Clock gates take scan_en, side-input bound at every enable | 10 of 77 enables reached from a side input, all bounded, worst 7.6 ps | 13.0 ps | `make tile-compact-gate-enables` | met |
| Sign-off (`signoff run`) | SIGNOFF PASS at the compact tile (28 checks) and the compact cluster (30) | SIGNOFF PASS (28 and 30) | whole runs with `--record` | met |

The figures of release 2.0 come from the sign-off runs tile-c-01 and cluster-c-01 on the layouts of commit 8b2dc6c, and
from the own checks and IR phase runs on the same layouts (runs/tile_06_compact.rst and runs/cluster_06_compact.rst);
the release run at commit 98ec022 rebuilt the same DEFs and gave the same figures.
Those of release 1.3 come from its release run at commit d828fb1. The cluster's hold buffers rose by a third, most of
them in the narrower west band before the ingress FIFOs, and leave 0.55 points to the limit.

Sign-off's `rtl` check of the compact tile, like the low-power tile's, notes that it is not a full proof: 141 of the
tile's 7,993 compare points, the multipliers' partial products (`stage_1_product`), rest on 20,000 random cycles. The
project's own equivalence run proves the compact tile's placed and routed netlists equal to the RTL
(`make tile-compact-equivalence`, with `TILE_C_EQUIVALENCE_STAGE=6_final` for the routed one): exit 0 at all 172
output compare points, with registers not paired one to one, so the partial products are proved through the outputs
that they drive, not as compare points of their own.

## Sizes and RTL freeze

The RTL was frozen at commit d9cc114. The one change since, the strap gates in the switch box with the tile's
assertion on the straps, has its reason in flat timing run 01 and the second review's last row, and
`make prove-switch-box` proves the new tile equal to the frozen one with the straps free and at each of their four
settings. `PE_COUNT` is 5, the largest accepted, because four PEs would have placed about 150,000 cells in all.

| Level | Estimate | Synthesized | Placed | Die | Utilization |
|---|---|---|---|---|---|
| Tile | 23,000 | 17,758 | 19,694 | 70.74 um square, core 68.58 um | 56.0% at the floorplan, 59.6% routed |
| Cluster's own logic | 11,000 | 9,284 | 13,806 | 346.36 x 164.16 um | |
| Cluster's own logic after ECO 1 | | 9,273 (patched RTL, for the equivalence check) | 13,808 | the same | |
| Whole cluster | about 195,000 | 151,348 | 171,358 | | |
| Whole cluster after ECO 1 | | 151,337 | 171,360 | | |
| Compact tile (release 2.0) | | 16,429 (the low-power netlist) | 18,266 | 68.58 um square, core 66.42 um | 56.2% at the floorplan, 60.1% routed |
| Compact cluster's own logic (release 2.0) | | 9,321 | 14,628 | 329.94 x 157.68 um | bands 38.9%, 33.8%, 29.4% (west, east, south) |
| Whole compact cluster (release 2.0) | about 195,000 | 140,753 | 160,756 | | |

The tile's routed utilization counts every placed cell but fill and decap cells, its 764 tap cells (22.3 um2)
included, over the core: 2,802.4 of 4,703.2 um2 in tile-09. Sign-off reports it as its utilisation and the
clock-figures script as ``tile_utilization_pct``. The 59.1% that this table gave before counted the logic cells alone
(sign-off's cell area, 2,780.1 um2).

## Closed and open

Closed: the specification, interface and review table, with every review row covered; the RTL at full size, with the
strap gates that let the tied straps cut every loop through neighbouring tiles in the gate netlist; the self-checking
testbench (twelve runs, about 30 s in Verilator, mutants 96.7% and 95% at the tile and 93.3% and 95% at the cluster,
100% of lines and branches at both levels); the tile and the cluster from RTL to GDS, each with SIGNOFF PASS; the flat
timing of both netlists in every mode at SS and FF with no loop; IR drop on both workloads at both levels, with drop
maps; the hand-off views (`make views`), the chain and shift-group description and the integration notes; the project's
own checks, each seen to fail on its bad input; `make signoff` from a fresh clone with every step passing (release
1.1, 1.2 and 2.0; release 1.3 with the floorplan step failing as listed); CI (`make ci`) (26 of 26 steps in 14 minutes 22 seconds in a fresh clone with
an empty HOME at commit 91e208d, release 2.0's tile and cluster through placement with early sign-off among them).

ECO 1 (status bit 2): the patch, the script on the released routed cluster, its sign-off configuration with the
`[frozen]` table and its targets, SIGNOFF PASS with 2 cells added, none moved and 7 nets rerouted, every own check on
its netlist, the shift-workload IR run, the hand-off views and documents written from it, and release 1.2's run of
`make signoff` from a fresh clone with every step passing. Each hand-off SDC now stands alone: it is written from a
timed session of the final netlist and its parasitics, and `make check-handoff-sdc` reads each into a fresh session
with only the hand-off folder and gets the same worst slacks (all six pass; the bad case fails on an output left
unconstrained).

Release 1.3: the low-power tile at 6.062 mW and the cluster after ECO 1 with it at 52.72 mW, both with SIGNOFF PASS
and the release bars; flat timing of both netlists in every mode with every input of a gate timed alone, as sign-off
times them (runs/cluster_05_low_power_tile.rst, flat timing settled: the timer's default read one gate arc 19.7 ps
longer in three of eight identical tile copies, and read the tile alone up to 20.7 ps below sign-off; a new own check
holds the setting to sign-off's figures); the hand-off views, stand-alone constraints, LEF and Liberty checks and the
scan and integration documents written from release 1.3 (`make views`, `make check-handoff-sdc`, `make check-views`
at commit d828fb1, every check passing).

Release 2.0: the compact tile and the compact cluster, both with SIGNOFF PASS and every goal met; the outline from
the tile's floorplan rule and the bands from their cells within three floors, checked on the floorplan
(`scripts/cluster_bands.tcl`, which fails on its bad case); the trees built again for the new tile and the chains
stitched again; flat timing by boundary class against release 1.3's; IR at both bump phases on both workloads with the
worst drop of each band (`scripts/band_drop.py`, which fails on its bad case); the hand-off views, stand-alone
constraints and view checks and the scan and integration tables written from release 2.0 (`make views`, `make check-handoff-sdc` and `make check-views`: 614 tile and 312 cluster figures per corner, none beyond tolerance, all twelve constraint sets within 0.1 ps); the timer
check, which now takes sign-off's reference pin for the tile's port delays (a near tie between two registers had made
the two timers count from different ones); the specification's Floorplan and Power grid sections with the
derivative's arithmetic, and its sentence on tile regions corrected for every release (no release placed the tile
with regions); CI with the compact tile and cluster through placement with early sign-off, the equivalence of the
placed compact tile and the floorplan and scan check of both placed levels.

Open (signoff/pending lists each with its figures):

- DRC beyond one draw. Every draw passes with no marker judged. At release 2.0 the tile's sign-off draw and seeds 11
  to 13 cover all 49 of its windows, and the cluster's sign-off draw and seeds 11 to 22 cover 413 of 528 (78.2%); the
  115 windows left lie over the tiles (101, whose own windows were all drawn at the tile) and in the vertical
  channels and band corners (14, with at most one cell each), as runs/cluster_06_compact.rst lists.
- Release 1.2's tile views (tile-09) keep the early feed-through arcs of the `view_liberty` item (10.6 to 11.5 ps at
  SS); they are not rewritten, since release 1.2 stands as released. The later tiles' views pass the Liberty check.
- ECO 1's bench, which is locked, never holds a splitter's high half alone, and reads the status after core reset up to
  one ring frame after the earliest cycle; its mutant draw has no mutant of the new bit 2 logic. This carries over to
  release 2.0, which is synthesized from ECO 1's patched sources.
- Release 1.3's tile fills 52.7% of its outline at the floorplan, outside the floorplan check's band, as its review
  row lists; release 2.0 meets the band.
- Five mutants cannot be seen at the cluster's ports; the specification's verification plan gives each reason.

Weaknesses found and not fixed: the compact cluster's hold buffers leave 0.55 points to their limit; release 1.3's
stand-alone tile constraints at commit d828fb1 were written from the tile's released constraints, without the clock
gates' enable bound, which the hand-off now takes from the low-power constraints for both releases; release 1.3's own
checks were not run again with the changed timer check, since that needs its whole sign-off runs.

## Building

The project needs the installed tools named in tools/README.rst, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, and the sign-off command `signoff`, which judges every level and is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, bench with coverage and mutants at both levels, lock, design and bench of ECO 1 on its patched copy, each own check on its bad case, the released levels, the low-power tile and the compact tile and cluster through placement with early sign-off, equivalence of the placed tiles with the RTL, the floorplan and scan check of every placed level |
| `make signoff` | every layout, releases 1.2's and 1.3's DEFs compared byte for byte, then release 2.0: the compact tile and cluster with `signoff run`, the gate-enable, floorplan and own checks, IR at both bump phases on both workloads with the band drops, then the views and their checks; `SIGNOFF_FLAGS=--release` makes it the release run; `make signoff-release-1.3` and `make signoff-release-1.2` run the earlier releases' sign-offs |
| `make views` | the hand-off views of both levels of release 2.0 in build/handoff: GDS, LEF, Liberty per corner, the sign-off netlist, SPEF per corner, stand-alone SDC per mode and corner; `make views-1.3` writes release 1.3's in build/handoff-1.3 with its checks and tables |
| `make check-handoff-sdc` | each hand-off SDC read into a fresh timing session with only the hand-off folder, against the session that wrote it |
| `make eco1-final` | ECO 1: the patch on a copy of the sources and the script on the released routed cluster, to GDS |
| `make eco1-checks`, `make eco1-shift-ir` | the own checks and the shift-workload IR run on the cluster after ECO 1 |
| `make check-views` | the LEF against the routed DEF and the Liberty views against a timing run of the layout |
| `make shift-ir` | power and IR drop on the shift workload at both levels |
| `make flat-boundary` | the worst flat paths across the tile boundaries, by class |
| `make low-power-checks`, `make drc-seeds`, `make drc-windows` | release 1.3's own checks (among them `check-timer-inputs`, the flat checks' timer setting against sign-off's figures); DRC on more windows of each die and the union of the draws |
| `make tile-compact-final`, `make cluster-compact-final` | release 2.0's tile and cluster to GDS, each stage kept as a database and a DEF |
| `make compact-checks`, `make check-floorplan-compact`, `make cluster-compact-bands` | release 2.0's own checks on the final netlists, the floorplan and scan check of both placed levels, and the bands' floors on the cluster's floorplan |
| `make compact-ir-phases`, `make compact-drop-maps`, `make compact-bump-map` | IR at the second bump phase and on the shift workload at both phases, the drop maps with each band's worst drop, and the bump map |
| `make compact-flat-boundary`, `make compact-drc-seeds`, `make compact-drc-windows` | release 2.0's flat paths across the tile boundaries by class; DRC on more windows of each die and the union of the draws |
| `make prove-switch-box` | the switch box against the frozen one under every strap setting |
| `make test-checks` | each own check on its failing case |

The build folder is `build/`. A stage is redone when the content of its inputs changes.

## Repository

| Folder | Holds |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the reference model and the cluster testbench |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, pins, power grid, scan, clock tree, repair and route ECO scripts for the tile and the cluster |
| eco/ | ECO 1: the patch of the RTL, model and bench, the script on the released routed cluster and its make targets |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| scripts/, tests/ | the project's own checks and their cases |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, scan chains, review table |
| runs/ | the table of runs, run records, layout pictures, drop maps and report excerpts |
