# Piestewa-CGRA

Piestewa-CGRA is one cluster of an elastic dataflow array for a baseband and imaging SoC: eight identical tiles in two
rows of four, each with five processing elements (16 x 16 multiply, 40-bit accumulate) around a bufferless crossbar,
under a top level with two AXI4-Stream ingress and two egress ports, a configuration ring controller and a test
controller with five staggered shift groups. It is built in ASAP7 for 850 MHz at the slow corner (SS, 0.63 V, 100 C).
The tile is hardened once and placed eight times, all R0.

![Routed cluster: eight tiles, stream bands west and east, ring and test band south](runs/cluster_layout.png)

## Release

This is release 1.2, at commit e0b7a94, and the design is signed off. Release 1.2 is the tile and cluster of release
1.1 with ECO 1 on the cluster: status bit 2 of node 0 now reports a half word held by a splitter or a packer
(interface specification, Node 0 registers). The ECO is a patch of the RTL, model and bench in eco/, which make
applies to a copy of the sources, and a script on the released routed cluster that adds two gates and reroutes seven
nets, with no cell of the release moved (runs/eco_01_half_word_held.rst). The released RTL and scripts are unchanged.
The release run, `make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release` in a fresh clone with an empty build folder,
rebuilt release 1.1's layouts byte for byte, applied the ECO to the same layout as its own run, gave SIGNOFF PASS with
the release bars at the tile (28 checks), the released cluster (30) and the cluster after the ECO (31, its frozen
table and targets included), and passed every own check on both clusters, the shift-workload IR runs and the drop
maps, 14 steps in 139 minutes (runs/release_1_2.rst). `make views` then wrote the hand-off views, the cluster's from
the ECO's database. Release 1.1, at commit 4c86f44, is the cluster without the ECO (runs/release_1_1.rst).

## Targets and results

| Target | Measured | From | State |
|---|---|---|---|
| Setup and hold in func, shift and capture at SS and FF, 5% OCV: tile | setup +2.6 ps, hold +10.7 ps | tile sign-off (tile-09) | met |
| The same at the cluster, with the tile's views | setup +131.4 ps, hold +6.8 ps after ECO 1 (release 1.1: +131.5 ps, +6.9 ps) | ECO 1's sign-off (eco1-01) | met |
| Flat timing of both netlists, every mode, SS and FF, the binding check | setup +20.9 ps, hold +8.0 ps, no loop, after ECO 1 | `make eco1-checks` on eco1-01 | met |
| One FIR output per cycle (40 taps) | 1,000 cycles per 1,000 outputs | bench, `+test=workload` | met |
| IR drop on the FIR workload: tile 0.6%, cluster 1.8%, so 3% at 1.25 times the power | tile 0.069% VDD, 0.070% VSS at 6.75 mW; cluster 1.36% VDD, 1.17% VSS at 58.2 mW, the same after ECO 1; 1.25 times the sums 1.79% and 1.55% | tile-09, eco1-01 | met |
| IR drop with every chain shifting at 100 MHz, 3% | tile 0.014% at 1.57 mW; cluster 0.357% VDD, 0.293% VSS at 13.97 mW with the tiles at their shift power, the same after ECO 1; sums 0.37% and 0.31% | `make shift-ir`, `make eco1-shift-ir` | met |
| SLVT at most 28% of cells | tile 13.0%, cluster 2.9% (after ECO 1 as well) | own script, final netlists | met |
| Hold buffers under 8% of cell area | tile 0.27%, cluster 5.55% (after ECO 1 as well) | own script, final layouts | met |
| Chains within 10% of each other | 1,242 to 1,308 flops, spread 5.0% | own chain check | met |
| Shift simulation with all five groups staggered, final netlists | 18 chains, 1,326 bits compared, after ECO 1 as well | own shift check | met |
| Sign-off (`signoff run`) | SIGNOFF PASS with the release bars at the tile (28 checks), the released cluster (30) and the cluster after ECO 1 (31) | release run of 1.2 | met |

The figures come from the sign-off runs tile-09 and cluster-06, flat timing run 02 and `make checks` on their final
netlists, and the release runs of 1.1 at commits 2b0e043 and 4c86f44, which rebuilt the same layouts and gave the
same figures; those after ECO 1 come from its sign-off run eco1-01 at commit c340306 and `make eco1-checks` and
`make eco1-shift-ir` on it, and the release run of 1.2 at commit e0b7a94 gave them all again. Their records are in
runs/. Later commits change documents and records only.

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
1.1 and 1.2); CI (`make ci`, 15 of 15 steps in 15 minutes 23 seconds in a fresh clone with an empty HOME at commit
1296815, the bench of ECO 1 on its patched copy among them).

ECO 1 (status bit 2): the patch, the script on the released routed cluster, its sign-off configuration with the
`[frozen]` table and its targets, SIGNOFF PASS with 2 cells added, none moved and 7 nets rerouted, every own check on
its netlist, the shift-workload IR run, the hand-off views and documents written from it, and release 1.2's run of
`make signoff` from a fresh clone with every step passing. Each hand-off SDC now stands alone: it is written from a
timed session of the final netlist and its parasitics, and `make check-handoff-sdc` reads each into a fresh session
with only the hand-off folder and gets the same worst slacks (all six pass; the bad case fails on an output left
unconstrained).

Open:

- The Liberty view check (`make check-views`, listed in signoff/pending as `view_liberty`): timed as a reading block
  times them, with the 5% derate on delays, the views agree with the routed layouts but for three earliest
  feed-through outputs of the tile at SS, which exceed the 10 ps or 5% tolerance by at most 0.9 ps on the safe side
  (runs/views_01_liberty_check.rst). The LEF check passes at both levels. The check is not part of `make signoff`.
- Five mutants cannot be seen at the cluster's ports; the specification's verification plan gives each reason. The
  mutant draw of ECO 1's run holds no mutant of the new bit 2 logic, and its bench keeps a whole word at a splitter,
  never its high half alone.
- The hand-off SDC carries one reference pin for its port delays at both corners, while sign-off times one corner a
  session and picks that pin per corner. Against sign-off's own worst slacks the hand-off sessions differ by up to
  0.29 ps in the tile's setup, 0.20 ps in its hold at FF and 0.14 and 0.70 ps in the cluster's hold in `shift` (at FF
  7.46 ps against 6.77 ps, on the optimistic side). The check compares the input ports only through the worst
  slacks, and its bad case names the tile's reference pin, so a new tile layout must write it again.

## Building

The project needs the installed tools named in tools/README.rst, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, and the sign-off command `signoff`, which judges every level and is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, bench with coverage and mutants at both levels, lock, design and bench of ECO 1 on its patched copy, each own check on its bad case, both levels through placement with early sign-off, equivalence of the placed tile with the RTL, the floorplan and scan check |
| `make signoff` | every level to GDS and ECO 1, then `signoff run` at the tile, the released cluster and the cluster after ECO 1, the own checks of both clusters, the shift-workload IR runs and the drop maps; `SIGNOFF_FLAGS=--release` makes it the release run |
| `make views` | the hand-off views of both levels in build/handoff: GDS, LEF, Liberty per corner, the sign-off netlist, SPEF per corner, stand-alone SDC per mode; the cluster is the one after ECO 1 |
| `make check-handoff-sdc` | each hand-off SDC read into a fresh timing session with only the hand-off folder, against the session that wrote it |
| `make eco1-final` | ECO 1: the patch on a copy of the sources and the script on the released routed cluster, to GDS |
| `make eco1-checks`, `make eco1-shift-ir` | the own checks and the shift-workload IR run on the cluster after ECO 1 |
| `make check-views` | the LEF against the routed DEF and the Liberty views against a timing run of the layout |
| `make shift-ir` | power and IR drop on the shift workload at both levels |
| `make flat-boundary` | the worst flat paths across the tile boundaries, by class |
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
