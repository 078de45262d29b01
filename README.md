# Piestewa-CGRA

Piestewa-CGRA is one cluster of an elastic dataflow array for a baseband and imaging SoC: eight identical tiles in two
rows of four, each with five processing elements (16 x 16 multiply, 40-bit accumulate) around a bufferless crossbar,
under a top level with two AXI4-Stream ingress and two egress ports, a configuration ring controller and a test
controller with five staggered shift groups. It is built in ASAP7 for 850 MHz at the slow corner (SS, 0.63 V, 100 C).
The tile is hardened once and placed eight times, all R0.

![Routed cluster of release 2.1.1: eight tiles, stream bands west and east, ring and test band south, spare groups framed](runs/cluster_repair_layout.png)

## Release

Release 2.1.1 is release 2.1 with four faults of its cluster repaired: the stream ports' ready and valid no longer
fall without a clock edge when `rst_n` falls, the ring side sees the core reset only at `ring_clk` edges and the core
side resumes after a core reset only once the ring side has seen it, status bit 2 no longer reads set while tokens
drain after a stop, and the timing bound on the reset pins ends at the flops that its reason names (design review, section
Cluster repair). The RTL, model and bench changes are `eco/repair.patch`, applied after ECO 1's and the revision
patch; the cluster is laid out again once from those sources around release 2.1's unchanged tile, in release 2.1's
outline, bands, spares and bump map. Both levels give SIGNOFF PASS with every goal met, in whole sign-off runs with
`--record` on this machine: the tile (release 2.1's layout, byte for byte tile-s-01's, the same figures) and the
repaired cluster (cluster-r-01, runs/cluster_08_repair.rst, at commit d99412f). The project's own checks pass on both
final netlists. **Release 2.1.1 is signed off and is the hand-off.** Its full release run from a fresh clone
(`make signoff SIGNOFF_FLAGS=--release`) has not been made; the figures below come from the runs named.

Release 2.1 (runs/release_2_1.rst) stays buildable: its DEFs come out of `make` byte for byte (`make
release-2.1-layouts`), `make signoff-release-2.1` runs its sign-offs, own checks and trial metal-only changes, and
`make views-2.1` writes its views to build/handoff-2.1; its trial scripts (`eco/revision_2.patch`,
`flow/tile_spares/trial_eco.tcl`, `flow/cluster_spares/trial_revision.tcl`) are not part of release 2.1.1's
`make signoff` or of CI, and ran in release 2.1's release run at commit 102fcc3. Release 2.0 (the compact derivative,
`make release-2.0-layouts`, `make signoff-release-2.0`, `make views-2.0`), release 1.3 (runs/release_1_3.rst, with its
one listed exception), release 1.2 at commit e0b7a94 (runs/release_1_2.rst) and release 1.1 at commit 4c86f44
(runs/release_1_1.rst) stay as before.

## Targets and results

| Target | Release 2.1.1 | Release 2.1 | From | State |
|---|---|---|---|---|
| Die area: tile at most 4,710 um2, cluster at most 52,500 um2 | tile 4,703.2 um2, cluster 52,024.9 um2 (release 2.0's outlines, set as figures) | the same | sign-off | met |
| Power on the FIR workload: tile at most 6.07 mW, cluster at most 52.81 mW | tile 6.047 mW, cluster 52.749 mW | 6.047 mW, 52.709 mW | sign-off power at TT | met |
| Setup and hold in func, shift and capture at SS and FF, 5% OCV: tile | setup +5.6 ps, hold +7.6 ps | the same | tile sign-off | met |
| The same at the cluster, with the tile's views | setup +126.5 ps, hold +9.5 ps | +88.9 ps, +10.9 ps | cluster sign-off | met |
| Flat timing of both netlists, every mode, SS and FF, the binding check | setup +29.0 ps, hold +7.8 ps, no loop; hold difference 0.0 ps against 10 ps; the timer within 0.50 ps of sign-off | the same | `make repair-checks` | met |
| Flat timing by boundary class against release 2.0 | at least 166.4 ps of setup at SS and 69.1 ps of hold at FF in every class (release 2.0: 148.8 ps setup) | at least 99.3 ps, 76.2 ps | `make repair-flat-boundary` | met |
| Tile utilization 56% within 2 points (the floorplan check, spares counted) | 57.1% at the floorplan, 59.6% placed, 60.9% routed | the same | own floorplan check | met |
| Spare reach: every logic cell within 10 um of a whole group, placed and final DEF | tile worst 7.50 um (17,118 cells), cluster worst 8.84 um (9,267 cells) | 7.50 um, 8.81 um | `make check-repair-reach` | met |
| Spare inventory: groups whole, outputs open, nothing resized or moved after placement, revision cells once each | 36 and 50 groups, 468 and 658 cells unchanged, revision 1 | 36 and 51 groups | `make check-repair-inventory` | met |
| Cluster hold buffers at most 6.0% of cell area, spares counted (release 2.1's goal) | 2.92% (652 buffers) | 2.72% (590) | own script, final layout | met |
| One FIR output per cycle (40 taps) | 1,000 cycles per 1,000 outputs | the same | bench, `+test=workload` | met |
| IR drop on the FIR workload: tile 0.6%, cluster 1.8%, so 3% at 1.25 times the power | tile 0.126%; cluster phase 0 1.089% VDD, 1.279% VSS; phase 1 1.381% VDD, 1.276% VSS; 1.25 times the sum at most 1.88% | tile 0.126%; cluster worst 1.388% VDD (phase 1) | sign-off, `make repair-ir-phases` | met |
| IR drop with every chain shifting at 100 MHz, 3% | tile 0.016%; cluster worst 0.349% VSS (phase 0) at 13.26 mW | 0.016%; 0.355% | `make repair-ir-phases` | met |
| SLVT at most 28% of cells | tile 9.9%, cluster 3.0% | 9.9%, 2.8% | own script, final netlists | met |
| Hold buffers under 8% of cell area | tile 0.71%, cluster 2.92% | 0.71%, 2.72% | own script, final layouts | met |
| Chains within 10% of each other | 1,245 to 1,308 flops, spread 4.8% | 1,242 to 1,308 | own chain check | met |
| Shift simulation with all five groups staggered, final netlists | 18 chains, 1,319 bits, capture step with no unknown bit | 18 chains, 1,326 bits | own shift check | met |
| Four-state simulation: no control output unknown after reset, RTL and netlists | pass | pass | own check | met |
| Floorplan and scan check, both placed levels; the cluster's band floors | pass | pass | `make check-floorplan-repair` | met |
| Clock gates take scan_en, side-input bound at every enable (the tile) | 10 of 77 enables reached from a side input, all bounded, worst 11.3 ps | the same | `make tile-spares-gate-enables` | met |
| Reset bounds end at the flops that their reason names, every other path from the reset pins timed | 0 ends outside in func, shift and capture | 373 ends outside (func) | `make check-reset-bounds` | met |
| The ring side's view of the core reset moves only at `ring_clk` edges (checker bound into the ring side) | no report in the core and ring reset runs | two reports a run | `make check-ring-view` | met |
| Trial metal-only changes, frozen base layers, routing, drc, lvs, slack, rtl | not made again: the tile is release 2.1's, whose trial stands; none on the repaired cluster | both pass | release 2.1's records | not repeated |
| Sign-off (`signoff run`) | SIGNOFF PASS at the tile (28 checks) and the cluster (30) | the same | whole runs with `--record` | met |

The figures of release 2.1.1 come from the whole sign-off runs of the tile (release 2.1's layout, again) and of the
repaired cluster (cluster-r-01, commit d99412f), and from the own checks and IR phase runs on the same layouts
(runs/cluster_08_repair.rst). Those of release 2.1 come from tile-s-01 and cluster-s-01 and its release run at commit
102fcc3 (runs/release_2_1.rst). Power leaves 0.023 mW at the tile and 0.06 mW at the cluster.

Sign-off's `rtl` check of the tile notes that it is not a full proof: 140 of the tile's 7,993 compare points, the
multipliers' partial products (`stage_1_product`), rest on 20,000 random cycles. The project's own equivalence run
proves the 2.1 tile's placed and routed netlists equal to the RTL (`make tile-spares-equivalence`, with
`TILE_S_EQUIVALENCE_STAGE=6_final` for the routed one): exit 0 at all 172 output compare points for each, with registers not paired one to one, so the
partial products are proved through the outputs that they drive, not as compare points of their own.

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
| Tile with spares (release 2.1) | | 16,429 (the low-power netlist) | 18,674, of them 468 spare cells | 68.58 um square, core 66.42 um | 57.1% at the floorplan with the spares, 60.9% routed |
| Cluster's own logic with spares (release 2.1) | | 9,317 | 14,066, of them 663 spare and 8 revision cells | 329.94 x 157.68 um | bands 29.0%, 30.7%, 28.5% (west, east, south) |
| Cluster's own logic, repaired (release 2.1.1) | | 9,279 | 14,040, of them 650 spare and 8 revision cells | 329.94 x 157.68 um | |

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

Release 2.1: the tile and the cluster with spare groups, both with SIGNOFF PASS and every goal met (tile-s-01,
cluster-s-01); the spare group library and both levels' hooks, with the groups created after the tie repair and the
scan swap and fixed, and no spare sized or moved by a later stage; the revision cells in the patched copy of the
sources, kept by synthesis and by the floorplan's tie repair; the reach and inventory checks on the placed and final
DEFs of both levels, each failing on its bad cases; the cluster's hold buffers at 2.72% with their cause named from
the hold paths (runs/cluster_07_spares.rst); the threshold step's take-back that brings the tile views' minimum
period under the clock (runs/tile_07_spares.rst); both trial metal-only changes through frozen (base layers),
routing, drc, lvs, slack and rtl; every own check of release 2.0 on the 2.1 netlists, IR at both bump phases on both
workloads and flat timing by boundary class against release 2.0; the specification's section on spare groups and
revision cells, the integration notes' spare inventory with each group's clock leaves, and review rows 21 to 26;
the hand-off views and tables of release 2.1 in build/handoff and doc/ (`make views`, `make check-handoff-sdc`,
`make check-views`: the LEF checks pass, all twelve constraint sets agree within 0.1 ps, and 614 tile and 311 of 312 cluster figures per corner are within tolerance, the last one listed under Open), with release 2.0's moved to build/handoff-2.0 and doc/release_2_0; CI with
release 2.1's tile and cluster through placement with early sign-off, the equivalence proof of the placed tile and the floorplan, scan, reach and inventory checks of both placed levels, 26 of 26 steps in 14 minutes 47 seconds in a fresh clone with an empty HOME at commit 23a4cd1 (release 2.0's steps left CI; `make signoff` still rebuilds its DEFs byte for byte).

Release 2.1.1: the cluster repair, with SIGNOFF PASS and every goal met at both levels (the tile's whole run again on
release 2.1's layout, cluster-r-01); the RTL, model and bench changes as one patch after ECO 1's and the revision
patch, each new bench check seen to fail on release 2.1's RTL where release 2.1 broke its rule (runs/cluster_08_repair.rst);
the repair's constraints with the reset bounds ending at the flops their reason names, held by `make
check-reset-bounds` (fails on a bad case and on release 2.1); the ring side's view checked by a checker bound into the
ring side in `make check-ring-view` (fails on release 2.1); the cluster laid out again with release 2.1's hooks, and
release 2.1's DEFs rebuilt byte for byte; every own check of release 2.1 on the repaired netlist, IR at both bump
phases on both workloads, flat timing by class against release 2.0; the interface specification (stream flags and
ring busy window at a core reset, status bit 2), the specification's Resets, ring controller and exception table,
the integration notes' resets, configuration procedure and release comparison, and review rows for the four faults;
the hand-off views and tables of release 2.1.1 in build/handoff and doc/ (`make views`, `make check-handoff-sdc`,
`make check-views`, every figure within tolerance), with release 2.1's tables moved to doc/release_2_1; CI (`make ci`) with the repaired cluster through placement with early sign-off, its bench with
coverage and mutants and both new checks with their bad cases, 32 of 32 steps in 26 minutes in a fresh clone with an
empty HOME at commit 3650866, with IR and DRC runs beside it on the machine. The documents also name the stops that
time alone does not end after a run stop (a disabled egress port or a route that cannot carry the tokens, which need a flush: interface,
Node 0 registers; integration notes, configuration step 3), and state that `rst_n` must stay high in test mode from
three `clk` cycles before the fall of `scan_en` until both capture pulses have been sent, since `rst_n` low holds the
capture controller (interface, Test modes; integration notes, Test pins; scan description, Capture). The design is
unchanged by these.

Capture pulses at the cluster's ports: the cluster's bench, which is locked, captures only after shifting and judges
no output of a capture, so a capture controller that counts while it is not armed passed every CI test. A second
bench, `tests/capture_tb.sv`, checks the pulses at `ring_out` (specification, Verification plan): none in 72 `clk`
cycles after test mode is entered with `scan_en` low or while `scan_en` is high, and after each fall of `scan_en`
exactly two, each moving `ring_out` on by one byte, on consecutive `clk` edges (26.43 and 27.43 cycles after the fall
in the simulation). `make check-capture` runs it on the cluster's RTL and on release 2.1.1's patched copy, both
passing; `make test-checks` sees it fail on that fault; sign-off counts it for coverage and mutants of both cluster
configurations outside a release, where it catches two capture mutants (12 and 98) that sign-off, with the locked
bench alone, sets aside by rule as showing only in scan mode (runs/bench_01_capture.rst). No RTL changed. CI (`make
ci`) passed 33 of 33 steps in 20 minutes 13 seconds in a fresh clone with an empty HOME at commit 00158a7.

Open (signoff/pending lists each with its figures):

- The release run of 2.1.1 (`make signoff SIGNOFF_FLAGS=--release` from a fresh clone) has not been made; its steps
  (`SIGNOFF_STEPS_2.1.1` in the Makefile) were each run on this machine as listed in runs/cluster_08_repair.rst, but
  not as one run from a clean checkout.
- The release run of 2.1, `make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release` in a fresh clone at commit 102fcc3
  (runs/release_2_1.rst), passed 28 of its 29 steps in 89 minutes of step time: releases 1.2's, 1.3's and 2.0's DEFs
  came out byte for byte, 2.1's equalled tile-s-01's and cluster-s-01's, both levels gave SIGNOFF PASS with the
  release bars (29 and 31 checks), and every own check, IR phase run and trial passed. The step `handoff-checks` failed
  on the one view figure listed under `view_liberty` below.
- DRC beyond one draw. Every draw passes with no marker judged. At release 2.1.1 the repaired cluster's sign-off draw
  and seeds 11 to 16 cover 332 of 528 windows (62.9%); of the 196 left, 174 lie over the tiles, whose own draws cover
  every tile window, and 22 over the cluster's own logic (runs/cluster_08_repair.rst). At release 2.1 the tile's sign-off draw and seeds 11
  to 13 cover all 49 of its windows. At the cluster the sign-off draw and release 2.0's seeds 11 to 22 cover 404 of 528
  windows (76.5%); of the 124 left, 108 lie over the tiles, 14 in the vertical channels with no cell and 2 in the
  east band (runs/cluster_07_spares.rst). Release 2.0's draws covered 413 of 528 (78.2%).
- The Liberty check of the views (`view_liberty`): release 2.1.1's views pass (0 of 614 tile and 312 cluster figures
  beyond tolerance at SS and FF), but release 2.1's cluster view asks 10.7 ps more setup at
  `s0_axis_tvalid` at SS than its layout, 0.7 ps beyond the tolerance and on the safe side (the same figure read
  10.1 ps at release 1.1), so `make check-views` fails on that one figure of 1,852. Release 1.2's tile views (tile-09)
  keep the early feed-through arcs (10.6 to 11.5 ps at SS); they are not rewritten, since release 1.2 stands as
  released.
- ECO 1's bench, which is locked, never holds a splitter's high half alone, and reads the status after core reset up to
  one ring frame after the earliest cycle; its mutant draw has no mutant of the new bit 2 logic. This carries over to
  releases 2.0 and 2.1, which are synthesized from ECO 1's patched sources.
- Release 1.3's tile fills 52.7% of its outline at the floorplan, outside the floorplan check's band, as its review
  row lists; releases 2.0 and 2.1 meet the band.
- Five mutants cannot be seen at the cluster's ports; the specification's verification plan gives each reason.

Weaknesses found and not fixed: the tile's power leaves 0.023 mW to its goal and release 2.1.1's cluster 0.06 mW
(release 2.1's 0.10 mW); release 2.1.1's mutant draw holds no mutant of the new resume state, the view synchronisers
or the tiles' idle history; the identity register reads revision 1 in both release 2.1 and 2.1.1, so a host cannot
tell them apart; no metal-only trial was made on the repaired cluster, whose 50 groups (one channel slot held no logic
in its placement) are a new base; the sign-off command's bench refuses a checker bound inside the cluster, so the ring
side's view is checked by the project's own run, not by sign-off's bench, gate simulation or mutants; the ring side's
busy window after a core reset is given for 850 MHz and 100 MHz only, edge by edge in zero-delay simulation, and each
of its four synchronisers may add an edge in silicon; the capture controller's condition on `rst_n` in test mode is
stated from its RTL, and no bench run holds `rst_n` low around a capture; the capture bench sees group 0's pulses
alone (the tiles' groups share the gated clock but are not observed) and runs on the RTL alone, and at a release run
sign-off counts only the locked bench for coverage and mutants and runs the capture bench in neither its bench nor its
gate-level check, so there it rests on the project's own `make check-capture`; the timing
views' writer counts some register paths up to 16.6 ps worse than the timer once cell derates apply, and the tile's
threshold step now keeps 20 ps on register paths to cover it, which is a margin, not a proof of the writer's
arithmetic; the cluster's hold repair no longer sees the capture branch of the mode multiplexer, so the stream inputs'
hold in capture rests on sign-off's capture mode and the flow's 10 ps margin; the drop from 1,766 to 1,067 hold
buffers between release 2.0 and the 2.1 layout without the hook was not traced; the spare flops' dont_touch status
cannot be read from a DEF, so the inventory checks master, place and status instead; the hook that cuts the capture
branch keeps the file name `gated_clocks.tcl` although the cluster has no gated FIFO clocks; release 1.3's own checks
were not run again with the changed timer check.

## Building

The project needs the installed tools named in tools/README.rst, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, and the sign-off command `signoff`, which judges every level and is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, bench with coverage and mutants at both levels, lock, design and bench of ECO 1 on its patched copy, lock, design, bench, coverage and mutants of release 2.1.1's patched copy, each own check on its bad case, the released levels, the low-power tile, release 2.1's tile and the repaired cluster through placement with early sign-off, equivalence of the placed tiles with the RTL, the floorplan and scan check of every placed level, the spare reach and inventory checks of the placed levels, the reset-bound and ring view checks with their bad cases, the capture bench on both clusters' RTL |
| `make signoff` | every layout, releases 1.2's, 1.3's, 2.0's and 2.1's DEFs compared byte for byte, then release 2.1.1: the tile and the repaired cluster with `signoff run`, the gate-enable, floorplan, reach, inventory, reset-bound, capture and own checks, flat timing by class against release 2.0, IR at both bump phases on both workloads with the band drops, then the views and their checks; `SIGNOFF_FLAGS=--release` makes it the release run; `make signoff-release-2.1`, `make signoff-release-2.0`, `make signoff-release-1.3` and `make signoff-release-1.2` run the earlier releases' sign-offs |
| `make views` | the hand-off views of both levels of release 2.1.1 in build/handoff: GDS, LEF, Liberty per corner, the sign-off netlist, SPEF per corner, stand-alone SDC per mode and corner; `make views-2.1`, `make views-2.0` and `make views-1.3` write release 2.1's, 2.0's and 1.3's in build/handoff-2.1, build/handoff-2.0 and build/handoff-1.3 with their checks and tables |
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
| `make tile-spares-final`, `make cluster-spares-final` | release 2.1's tile and cluster to GDS, each stage kept as a database and a DEF |
| `make spares-checks`, `make check-floorplan-spares`, `make check-spare-reach`, `make check-spare-inventory` | release 2.1's own checks on the final netlists, the floorplan and scan check of both placed levels with the spares counted, and the spare checks on the placed and final DEFs |
| `make spares-ir-phases`, `make spares-drop-maps`, `make spares-flat-boundary`, `make spare-leaves` | IR at both bump phases on both workloads, the drop maps, flat timing by class against release 2.0, and the spare groups' clock leaves for the integration notes |
| `make tile-spares-trial-signoff`, `make cluster-spares-trial-signoff` | the trial metal-only changes on copies of the routed levels and their sign-off checks |
| `make tile-spares-drc-seeds`, `make cluster-spares-drc-seeds`, `make tile-spares-drc-windows`, `make cluster-spares-drc-windows` | DRC on more windows of each die and the union of the draws |
| `make cluster-repair-final`, `make cluster-repair-signoff` | release 2.1.1's repaired cluster to GDS, each stage kept as a database and a DEF, and its whole sign-off run |
| `make repair-checks`, `make check-floorplan-repair`, `make check-repair-reach`, `make check-repair-inventory`, `make repair-flat-boundary`, `make repair-ir-phases`, `make repair-drop-maps`, `make repair-leaves` | release 2.1's own checks, IR phase runs, drop maps and spare leaves on the repaired cluster |
| `make check-reset-bounds`, `make try-reset-bounds-bad`, `make check-ring-view`, `make try-ring-view-bad` | every path from the reset pins against the ends that the bounds' reason names; the ring side's view of the core reset checked in the core and ring reset runs; each on its bad case |
| `make cluster-repair-drc-seeds`, `make cluster-repair-drc-windows` | DRC on more windows of the repaired cluster and the union of the draws |
| `make check-capture` | the capture bench (`tests/capture_tb.sv`) in the simulator on the cluster's RTL and on release 2.1.1's patched copy |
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
| eco/ | ECO 1: the patch of the RTL, model and bench, the script on the released routed cluster and its make targets; release 2.1's revision patch and the trial's revision 2 patch; release 2.1.1's repair patch of the RTL, model and bench |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| scripts/, tests/ | the project's own checks and their cases, and the capture bench beside the locked one |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, scan chains, review table |
| runs/ | the table of runs, run records, layout pictures, drop maps and report excerpts |
