# Piestewa-CGRA

Piestewa-CGRA is one cluster of an elastic dataflow array for a baseband and imaging SoC: eight identical tiles in two
rows of four, each with five processing elements (16 x 16 multiply, 40-bit accumulate) around a bufferless crossbar,
under a top level with two AXI4-Stream ingress and two egress ports, a configuration ring controller and a test
controller with five staggered shift groups. It is built in ASAP7 for 850 MHz at the slow corner (SS, 0.63 V, 100 C).
The tile is hardened once and placed eight times, all R0.

![Routed cluster: eight tiles, stream bands west and east, ring and test band south](runs/cluster_layout.png)

## Release

Release 1.3 replaces the tile with a low-power tile: the frozen tile RTL, synthesized with clock gates on its enable
registers and laid out in the released tile's outline, pins and pin order, 10.2% below the released tile's power on
the FIR workload. It is signed off under the cluster after ECO 1, whose layout is unchanged (ECO run 01's DEF, with a
`[frozen]` table that finds no cell added or moved and no net rerouted); the cluster's GDS merges the new tile.
Both runs give SIGNOFF PASS: the low-power tile (tile-lp-04, runs/tile_05_power_recovery.rst) and the cluster after
ECO 1 with it (cluster-lp-01, runs/cluster_05_low_power_tile.rst). The release run of 1.3, `make signoff
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release` in a fresh clone at commit d828fb1 (runs/release_1_3.rst), passed 17 of 18
steps in 56 minutes of step time: release 1.2's three DEFs came out byte for byte, the low-power tile's DEF equalled
tile-lp-04's, SIGNOFF PASS with the release bars at the tile (28 checks) and the cluster (30), and all 70 own checks
passed, flat timing among them. The one failed step is the floorplan check: the kept outline is 52.7% used at the
floorplan against 56% within 2 points, which the review of the plan keeps as a listed exception (the outline is kept
for the cluster and the SoC). **Release 1.3 is signed off with that one listed exception.**

Release 1.2, at commit e0b7a94, is the released tile under the cluster after ECO 1 (runs/release_1_2.rst), and its
three layouts still come out of `make` byte for byte; `make signoff-release-1.2` runs its sign-offs. Release 1.1, at
commit 4c86f44, is the cluster without the ECO (runs/release_1_1.rst).

## Targets and results

| Target | Measured, release 1.3 | Release 1.2 | From | State |
|---|---|---|---|---|
| Power on the FIR workload: tile at most 6.07 mW, cluster at most 52.81 mW (this release's goals) | tile 6.062 mW, cluster 52.72 mW | tile 6.748 mW, cluster 58.23 mW | sign-off power at TT, tile-lp-04 and cluster-lp-01 | met |
| Setup and hold in func, shift and capture at SS and FF, 5% OCV: tile | setup +4.6 ps, hold +7.6 ps | +2.6 ps, +10.7 ps | tile sign-off | met |
| The same at the cluster, with the tile's views | setup +132.0 ps, hold +6.8 ps | +131.4 ps, +6.8 ps | cluster sign-off | met |
| Flat timing of both netlists, every mode, SS and FF, the binding check | setup +12.8 ps, hold +8.0 ps, no loop; hold difference 0.0 ps against 10 ps; every input of a gate timed alone, the timer at most 0.18 ps more optimistic than sign-off | setup +20.9 ps, hold +8.0 ps, no loop (the timer's default) | `make low-power-checks` in the release run of 1.3 | met |
| Tile utilization 56% within 2 points (the floorplan check) | 52.7% at the floorplan, 56.9% routed, outline kept | in the band | own floorplan check, release run of 1.3 | not met, listed |
| One FIR output per cycle (40 taps) | 1,000 cycles per 1,000 outputs | the same | bench, `+test=workload` | met |
| IR drop on the FIR workload: tile 0.6%, cluster 1.8%, so 3% at 1.25 times the power | tile 0.125% VDD, 0.121% VSS; cluster 1.244% VDD, 1.111% VSS; 1.25 times the sums 1.71% and 1.54% | tile 0.069%, 0.070%; cluster 1.36%, 1.17% | tile-lp-04, cluster-lp-01 | met |
| IR drop with every chain shifting at 100 MHz, 3% | tile 0.016% at 1.49 mW; cluster 0.347% VDD, 0.286% VSS at 13.31 mW | tile 0.014% at 1.57 mW; cluster 0.357%, 0.293% | `make low-power-shift-ir` | met |
| SLVT at most 28% of cells | tile 8.8%, cluster 2.9% | tile 13.0%, cluster 2.9% | own script, final netlists | met |
| Hold buffers under 8% of cell area | tile 0.80%, cluster 5.55% | tile 0.27%, cluster 5.55% | own script, final layouts | met |
| Chains within 10% of each other | 1,242 to 1,308 flops, spread 5.0% | 1,242 to 1,308 flops, spread 5.0% | own chain check | met |
| Shift simulation with all five groups staggered, final netlists | 18 chains, 1,326 bits, capture step with no unknown bit | 18 chains, 1,326 bits | own shift check | met |
| Tile's clock insertion within 10 ps of the released tile's, for the cluster's frozen trees (this release) | mean -8.7 ps at SS, +3.5 ps at FF | | `make tile-low-power-insertion` | met |
| Sign-off (`signoff run`) | SIGNOFF PASS at the low-power tile (28 checks) and the cluster after ECO 1 with it (30) | SIGNOFF PASS at the tile (28), the released cluster (30) and the cluster after ECO 1 (31) | whole runs with `--record` | met |

The figures of release 1.3 come from the sign-off runs tile-lp-04 and cluster-lp-01 (commits 0892cce and 1673c3a) and
the release run of 1.3 at commit d828fb1, which rebuilt the same DEFs and gave the same sign-off figures; the flat
timing figures come from that run's own checks.
Those of release 1.2 come from its release run at commit e0b7a94.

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
1.1 and 1.2; release 1.3 with the floorplan step failing as listed); CI (`make ci`, 18 of 18 steps in 11 minutes 47
seconds in a fresh clone with an empty HOME at commit 4ad5400, the bench of ECO 1 on its patched copy and the bad case
of the new timer check among them).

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

Open (signoff/pending lists each with its figures):

- The low-power tile's utilization at the floorplan is 52.7%, outside the floorplan check's band of 56% within 2
  points, because the outline is kept; the review of the plan lists it and leaves the check as it is.
- DRC beyond one draw: every draw passes with no marker judged, but the draws cover 60 of the tile's 64 windows
  (sign-off draw and seeds 11 to 13) and 441 of the cluster's 595 (74.1%; sign-off draw and seeds 11 to 20, the last
  four adding 23, 17, 15 and 13 windows, since the draws favour the die's edges), from `make drc-windows` on this
  machine's runs of release 1.3's layouts.
- Release 1.2's tile views (tile-09) keep the early feed-through arcs of the `view_liberty` item (10.6 to 11.5 ps at
  SS); they are not rewritten, since release 1.2 stands as released. The low-power tile's views pass the Liberty check.
- ECO 1's bench, which is locked, never holds a splitter's high half alone, and reads the status after core reset up to
  one ring frame after the earliest cycle; its mutant draw has no mutant of the new bit 2 logic.
- Five mutants cannot be seen at the cluster's ports; the specification's verification plan gives each reason.

## Building

The project needs the installed tools named in tools/README.rst, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, and the sign-off command `signoff`, which judges every level and is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, bench with coverage and mutants at both levels, lock, design and bench of ECO 1 on its patched copy, each own check on its bad case, both levels through placement with early sign-off, equivalence of the placed tile with the RTL, the floorplan and scan check |
| `make signoff` | every layout, release 1.2's DEFs compared byte for byte, then release 1.3: the low-power tile and the cluster after ECO 1 with it, with `signoff run`, the insertion and gate-enable checks and the own checks; `SIGNOFF_FLAGS=--release` makes it the release run; `make signoff-release-1.2` runs release 1.2's sign-offs |
| `make views` | the hand-off views of both levels in build/handoff: GDS, LEF, Liberty per corner, the sign-off netlist, SPEF per corner, stand-alone SDC per mode; the cluster is the one after ECO 1 |
| `make check-handoff-sdc` | each hand-off SDC read into a fresh timing session with only the hand-off folder, against the session that wrote it |
| `make eco1-final` | ECO 1: the patch on a copy of the sources and the script on the released routed cluster, to GDS |
| `make eco1-checks`, `make eco1-shift-ir` | the own checks and the shift-workload IR run on the cluster after ECO 1 |
| `make check-views` | the LEF against the routed DEF and the Liberty views against a timing run of the layout |
| `make shift-ir` | power and IR drop on the shift workload at both levels |
| `make flat-boundary` | the worst flat paths across the tile boundaries, by class |
| `make low-power-checks`, `make drc-seeds`, `make drc-windows` | release 1.3's own checks (among them `check-timer-inputs`, the flat checks' timer setting against sign-off's figures); DRC on more windows of each die and the union of the draws |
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
