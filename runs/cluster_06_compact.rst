Cluster run c-01: the cluster laid out again around the compact tile
====================================================================

The compact cluster is the cluster after ECO 1, synthesized from the patched sources against the compact tile's
views (tile-c-01) and laid out again with the cluster's own hooks (``flow/cluster_compact``,
``signoff/cluster_compact.toml``). Only the geometry changes: the tile is 68.58 um square, the channels are 9.612 and
9.18 um, and the bands are 13.392 um (west and east), 8.64 um (south) and 2.7 um (north), which the specification
derives under Floorplan, Compact cluster. The die is 329.94 x 157.68 um (52,024.9 um2), against the goal of at most
52,500 um2 and release 1.3's 56,858 um2. The configuration's ``[frozen]`` table holds the ports and the order of the
pins along each edge to release 1.3's cluster. The trees were built against the compact tile's insertion as its views
give it, and the chains were stitched again.

Before the first whole run, the band check (``make cluster-compact-bands``, ``scripts/cluster_bands.tcl``) read the
floorplan: west and east rows 11.34 um wide, each band's rows under an M7 strap of each net (west 1 and 1, east 1 and
1, south 30 and 31), the clock multiplexers' 14 cells in 69.98 um2 of rows, and every tile origin on the 0.432 x
2.16 um grid. The bump script placed 7 x 4 bumps from (14.97, 3.84) um and wrote both phases' feed points.

The flow ran from synthesis to GDS in about three minutes on 4 threads. Placement read +25.3 ps of setup and +35.4 ps
of hold with estimated parasitics; global route had no overflow (the tightest bin 86% of what detailed routing can
fill, at the clock multiplexers), and detailed routing ended with no violation. The sign-off run, with ``--record``,
took 18 minutes on 8 threads and gave SIGNOFF PASS with both goals met.

Release 1.3 against cluster-c-01
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-lp-01 (release 1.3)
     - cluster-c-01 (release 2.0)
   * - die
     - 346.36 x 164.16 um (56,857.8 um2)
     - 329.94 x 157.68 um (52,024.9 um2, -8.5%)
   * - bands west, east, south, north; channels
     - 17.28, 17.28, 10.8, 2.7 um; 9.612, 9.18 um
     - 13.392, 13.392, 8.64, 2.7 um; 9.612, 9.18 um
   * - cells in each band, of its rows (``cluster_bands.tcl`` on the final DEF)
     - west 29.0%, east 22.3%, south 22.5%
     - west 38.9%, east 33.8%, south 29.4%
   * - power on the FIR workload (goal at most 52.81 mW)
     - 52.718 mW
     - 52.591 mW
   * - of it in the eight tiles, and in the cluster's own logic
     - 48.493 mW, 4.225 mW
     - 48.194 mW, 4.397 mW
   * - own logic: clock, sequential, combinational
     - 1.059, 2.414, 0.752 mW
     - 1.124, 2.413, 0.861 mW
   * - setup, hold at sign-off (tile views)
     - +132.0 ps, +6.8 ps
     - +133.1 ps, +9.2 ps
   * - IR drop, FIR workload, VDD and VSS (limit 1.8%)
     - 1.244%, 1.111%
     - phase 0: 1.081%, 1.269%; phase 1: 1.316%, 1.275%
   * - IR drop, shift workload, VDD and VSS
     - 0.347%, 0.286% at 13.31 mW
     - phase 0: 0.278%, 0.366%; phase 1: 0.405%, 0.368%; at 13.32 mW
   * - SLVT share, hold buffers (own checks)
     - 2.9%, 5.55% (1,256 buffers)
     - 2.5%, 7.45% (1,766 buffers)
   * - cells synthesized, placed at the cluster level, in all levels; cell area
     - 9,273, 13,808, 140,661; 1,946.1 um2
     - 9,321, 14,628, 140,709; 2,019.5 um2
   * - clock latency, skew, port skew (sign-off)
     - 451.8 ps, 37.4 ps, 11.6 ps
     - 429.4 ps, 49.2 ps, 11.5 ps
   * - clk at the cluster's registers, SS (min, mean, max; own check)
     - 128.6, 434.6, 469.3 ps
     - 181.6, 403.7, 457.6 ps
   * - wire length (sign-off)
     - 90,222 um
     - 97,337 um

Lines of the sign-off report (runs/reports/cluster_compact_signoff.txt)::

    PASS  frozen       2 of 2 items passed, 44 s
    PASS  slack        63 of 63 items passed, 151 s
    PASS  power        4 of 4 items passed, 334 s
    PASS  ir           2 of 2 items passed, 394 s
    PASS  drc          3 of 3 items passed, 940 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS cluster_compact: 30 passed; not applicable: antenna, rebuilt, faults, record

Own checks
----------

``make compact-checks`` on the two final netlists and their sign-off parasitics: 18 chains of 1,242 to 1,308 flops
(spread 5.0%), the shift simulation passes on every chain with the five groups staggered and no unknown bit after its
capture step (6,308 bits changed by it), SLVT 8.7% and 2.5%, hold buffers 0.78% and 7.45%, every control output known
after reset at RTL and on the netlist. Flat timing of both netlists, with every input of a gate timed alone, finds no
loop and no unconstrained endpoint in any mode; setup +13.5 ps at SS (``func`` and ``capture``) and +495.5 ps in
``shift``, hold +7.3 ps at FF in every mode. The hold difference between the tile alone and its eight copies flat is
0.1 ps at most, against the tile's 10 ps margin. The timer check passes as tile-c-01 records.

The worst flat paths across the tile boundaries (``make compact-flat-boundary``), setup at SS and hold at FF in
``func``, against release 1.3's, both with every input of a gate timed alone:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3, setup and hold
     - Release 2.0, setup and hold
   * - neighbour data
     - +212.3 ps, +48.4 ps
     - +150.7 ps, +63.8 ps
   * - tile to tile
     - +212.3 ps, +106.0 ps
     - +150.7 ps, +111.3 ps
   * - ready return
     - +164.7 ps, +99.5 ps
     - +148.8 ps, +107.9 ps
   * - splitter to column 0
     - +222.4 ps, +92.7 ps
     - +215.4 ps, +99.2 ps
   * - column 3 to packer
     - +212.3 ps, +48.4 ps
     - +150.7 ps, +63.8 ps

``capture`` gives the same figures within 0.1 ps, and ``shift`` at least 922 ps of setup and 121 ps of hold in both
releases. Release 1.3's figures were taken on this machine from a parasitics-only sign-off run of each release 1.3
level (``--only parasitics``), whose netlists and SPEF equal the release run's. The worst path of the neighbour, tile-to-tile and packer classes runs in both releases from a register in tile r1c2
through r1c3's east feed-through into the egress FIFO's level register in the east band. Its margin falls by
61.6 ps. The cluster's own registers are clocked 30.9 ps earlier on average than in release 1.3 (403.7 against
434.6 ps at SS), which takes part of it; the path was not traced further. Every class keeps more than 148 ps of
setup and 63 ps of hold.

IR drop at both bump phases
---------------------------

A placement one 50 um step away swaps VDD and VSS over every bump, so the IR drop was judged at both phases, each
with its own configuration and output folder (``make compact-ir-phases``): phase 0 is the whole sign-off run, phase 1
``signoff/cluster_compact_phase_1.toml``. The shift workload counts each tile at the compact tile's own shift run's
power (1.477 mW). The worst drop of each band (``scripts/band_drop.py`` in ``make compact-drop-maps``), in % of the
supply:

.. list-table::
   :header-rows: 1

   * - Run
     - West
     - East
     - South
     - Channels
     - Tiles' pins
   * - FIR, phase 0, VDD and VSS
     - 0.952, 1.269
     - 0.794, 1.041
     - 0.929, 1.260
     - 0.847, 1.226
     - 1.081, 1.244
   * - FIR, phase 1
     - 1.316, 1.226
     - 1.280, 0.932
     - 1.238, 1.015
     - 0.908, 1.275
     - 1.121, 1.259
   * - shift, phase 0
     - 0.278, 0.366
     - 0.192, 0.245
     - 0.274, 0.353
     - 0.203, 0.313
     - 0.266, 0.319
   * - shift, phase 1
     - 0.405, 0.368
     - 0.310, 0.230
     - 0.322, 0.260
     - 0.233, 0.335
     - 0.276, 0.322

The worst is 1.316% on VDD at phase 1, in the west band's south corner, under the 1.8% share; with the tile's 0.140%
it makes 1.25 x (1.316 + 0.140) = 1.82% of the 3% limit. The drop maps are in runs/drop_maps.

Hold buffers
------------

The cluster's hold buffers rose from 5.55% to 7.45% of its cell area, under the 8% limit but with less room. Of the
1,766 buffers 1,047 sit in the west band (605 in release 1.3), in chains that end at the ingress FIFOs' storage
flops: 374 on data pins, whose data comes from ``s*_axis_tdata`` with a hold budget counted from the mean clock
arrival, and 132 on scan inputs. Their clock arrives later than the mean arrival that the stream ports' budgets count
from; how much later than in release 1.3 was not measured, and no fix was tried in this run.

DRC beyond the sign-off draw
----------------------------

The sign-off draw and further seeds, each ``signoff run --only drc --seed N`` with its own output folder
(``make compact-drc-seeds``, seeds 11 to 13 at the tile and 11 to 22 at the cluster), all pass with no marker judged.
``make compact-drc-windows`` places each draw's windows on the grid of the die:

.. list-table::
   :header-rows: 1

   * - Level
     - Windows of the die
     - Sign-off draw
     - With the seeds
     - Last seeds' new windows
   * - compact tile (7 x 7 windows of 9.8 um)
     - 49
     - 36 (73.5%)
     - 49 (100%) with seeds 11 to 13
     - 9, 3, 1
   * - compact cluster (33 x 16 windows of 10.0 x 9.86 um)
     - 528
     - 106 (20.1%)
     - 413 (78.2%) with seeds 11 to 22
     - 12, 8, 14 (seeds 20 to 22)

No draw reached 115 of the cluster's windows. 101 of them lie over a tile (10 to 14 over each of the eight), where
the cluster's layout holds no cell of its own and the metal is the tile's: 23% of M1 on average, 13 to 28% of M2 to
M6, up to 47.6% on M6 under the tile's supply straps, and 11% of M7 from the cluster's straps. Every window of the
tile itself was drawn in the tile's own runs. The other 14 lie in the vertical channels between tile columns (columns
8, 16 and 24 of the grid) and in two corners of the bands, with at most one cell each and metal mostly on M7 (11 to
18%) and M6 (2 to 12%), the supply straps and the channel wiring. So the cluster's draws left out the tile-level
interface of the M6 pins with the cluster's M7 straps over the tiles, and some channel wiring; the drawn windows
include the same kinds in other places.

Not run or not checked here: release 1.3's own checks with the changed timer check, which needs a whole sign-off run
of release 1.3.
