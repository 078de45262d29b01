# Piestewa-CGRA

Piestewa-CGRA is one cluster of an elastic dataflow array for a baseband and imaging SoC: eight identical tiles in two
rows of four, each with five processing elements (16 x 16 multiply, 40-bit accumulate) around a bufferless crossbar,
under a top level with two AXI4-Stream ingress and two egress ports, a configuration ring controller and a test
controller with five staggered shift groups. It is built in ASAP7 for 850 MHz at the slow corner (SS, 0.63 V, 100 C).
The tile is hardened once and placed eight times, all R0.

![Routed cluster: eight tiles, stream bands west and east, ring and test band south](runs/cluster_layout.png)

## Targets and results

| Target | Measured | From | State |
|---|---|---|---|
| Setup and hold in func, shift and capture at SS and FF, 5% OCV: tile | setup +2.9 ps, hold +10.6 ps | tile sign-off (tile-04) | met |
| The same at the cluster, with the tile's views | setup +96.9 ps, hold +5.2 ps | cluster sign-off (cluster-05) | met |
| Flat timing of both netlists, every mode, SS and FF, the binding check | setup -216 ps, hold -20 ps, 82 loop arcs | flat timing run 01 | open |
| One FIR output per cycle (40 taps) | 1,000 cycles per 1,000 outputs | bench, `+test=workload` | met |
| IR drop on the FIR workload: tile 0.6%, cluster 1.8%, so 3% at 1.25 times the power | tile 0.070% at 6.77 mW; cluster 1.45% VDD, 1.16% VSS at 58.6 mW | tile-04, cluster run 03 | met |
| IR drop with every chain shifting at 100 MHz | tile 0.012% at 1.59 mW; cluster 1.65% (tiles counted at their FIR power) | `make shift-ir` | met |
| SLVT at most 28% of cells | tile 14.3%, cluster 3.1% | own script, cluster run 02 | met |
| Hold buffers under 8% of cell area | tile 0.52%, cluster 5.73% | own script, cluster run 02 | met |
| Chains within 10% of each other | 1,242 to 1,308 flops, 5.3% | own chain check | met |
| Shift simulation with all five groups staggered, final netlists | 18 chains, 1,326 bits compared | own shift check | met |
| Sign-off (`signoff run`) | SIGNOFF PASS at the tile and at the cluster | tile-04, cluster-05 | met |

The figures come from commit d9cc114 and the runs named, whose records are in runs/. Both levels give SIGNOFF PASS,
but the design is not signed off: the project's flat timing across the hierarchy, the binding check, fails, and
signoff/pending lists it.

## Sizes and RTL freeze

The RTL is frozen at commit d9cc114; a later change needs its reason from a report, a review or a failing test.
`PE_COUNT` is 5, the largest accepted, because four PEs would have placed about 150,000 cells in all.

| Level | Estimate | Synthesized | Placed | Die | Utilization |
|---|---|---|---|---|---|
| Tile | 23,000 | 17,791 | 19,624 | 70.74 um square, core 68.58 um | 56.2% at the floorplan, 59.8% routed |
| Cluster's own logic | 11,000 | 9,207 | 14,232 | 346.36 x 164.16 um | 22% of the bands |
| Whole cluster | about 195,000 | 151,535 | 171,224 | | |

## Closed and open

Closed: the specification, interface and review table; the RTL at full size; the self-checking testbench (twelve runs,
about 18 s in Verilator, mutants 96.7% and 95% at the tile and 93.3% and 95% at the cluster, 100% of lines and branches
at both levels); the tile and the cluster from RTL to GDS, each with SIGNOFF PASS; the project's own checks, each seen to fail on its bad input; CI (`make ci`, about 19 minutes).

Open: the flat timing, where synthesis merges the feed-through straps into compound gates with live signals, so that
the timer keeps the loops and false paths through neighbouring tiles (flat timing run 01 has the cause and the attempt
at a fix); `make signoff` from a clean checkout and `make views`, not yet run as a whole.

## Building

The project needs the installed tools named in tools/README.rst, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, and the sign-off command `signoff`, which judges every level and is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, bench with coverage and mutants at both levels, each own check on its bad case, both levels through placement with early sign-off, equivalence of the placed tile with the RTL, the floorplan and scan check |
| `make signoff` | every level to GDS, then `signoff run` at the tile and the cluster, then the own checks |
| `make views` | the hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make shift-ir` | power and IR drop on the shift workload at both levels |
| `make test-checks` | each own check on its failing case |

The build folder is `build/`. A stage is redone when the content of its inputs changes.

## Repository

| Folder | Holds |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the reference model and the cluster testbench |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, pins, power grid, scan, clock tree and repair scripts for the tile and the cluster |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| scripts/, tests/ | the project's own checks and their cases |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, scan chains, review table |
| runs/ | the table of runs, run records, layout pictures and report excerpts |
