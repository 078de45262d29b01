Cluster run s-01: spare groups and revision cells (release 2.1)
==============================================================

Release 2.1's cluster is release 2.0's compact cluster with spare groups, kept revision cells and the 2.1 tile
(``flow/cluster_spares``, ``signoff/cluster_spares.toml`` and ``signoff/cluster_spares_phase_1.toml`` on a shared
base). The sources are ECO 1's patched copy with ``eco/revision.patch`` applied after it. The outline, bands,
channels, tile origins and bump map are release 2.0's, set as figures in ``flow/cluster_spares/geometry.tcl``: die
329.94 x 157.68 um, bands of 13.392, 13.392, 8.64 and 2.7 um, channels of 9.612 and 9.18 um and a tile pitch of
78.192 x 77.76 um. The bump script gives both phases' feed points byte for byte as release 2.0's
(``make cluster-spares-bumps``), and the band check passes on the floorplan and on the final DEF.

The whole sign-off run (``build/signoff/cluster_spares``, with ``--record``) gave SIGNOFF PASS with both goals met:
52,025 um2 and 52.709 mW.

Revision cells
--------------

``rtl/revision_cells.sv`` instantiates four pairs of ``TIEHIx1`` and ``TIELOx1`` cells in ring_core, and each
revision bit takes the cell that ``IDENTITY_REVISION`` selects. The locked bench passes on the patched copy and reads
revision 1 (``build/signoff-runs/cluster-spares-bench``, 21 of 21 runs). Synthesis keeps all eight cells under their
names by ``set_dont_touch`` in the cluster's own synthesis script, and the make rule counts them in the netlist;
without it the four unused cells were dropped. The revision nets enter the read multiplexer's gates, so the revision
is not folded into logic.

The floorplan's dead-logic sweep and tie-fanout repair would remove the cells. On the floorplan database with
dont_touch cleared, the repair inserted five ``TIELOx1`` and one ``TIEHIx1`` for the six loads and removed all eight
revision cells. The flow therefore sets dont_touch on the eight cells in its pre-floorplan hook, and the repair then
leaves their loads on them::

    cluster floorplan: revision cell u_ring_controller.u_ring_core.u_revision_cells.u_bit_0_high (TIEHIx1_ASAP7_75t_R) dont_touch
    Repair tie lo fanout...
    [INFO RSZ-9924] 2 tie(s) keep several loads, up to 2 on net _04520_. -dont_touch_loads parts loads under dont_touch, and those of fixed ties.

The floorplan and final DEFs list all eight cells under their names, with bits 0 to 3 on ``u_bit_0_high``,
``u_bit_1_low``, ``u_bit_2_low`` and ``u_bit_3_low`` (revision 1). In the final DEF they are FIXED in r00's two rows,
east of the group.

Spare groups
------------

The placement hook (``flow/cluster_spares/spares.tcl``) legalizes the first global placement, since it leaves some
cells over the tiles and past the row ends, and then creates the groups with the group library's
``spare_group_create``. The library counts rows as one to each height, while the cluster has a west and an east band
row at most heights, so the hook takes the other side's band rows out while a group is placed and puts them back
unchanged. Without this, the library found no place for a west-band group on the floorplan database.

.. list-table::
   :header-rows: 1

   * - Groups
     - Place
     - Spacing
   * - r00
     - 105.19, 5.13 um, the median place of the 87 cells of the three levels before the D pins of ``reply_data``
     - beside the read multiplexer, revision cells east of it
   * - s00 to s18
     - middle of the south band's rows (y 3.24 um), x 8.68 to 321.26 um
     - 17.37 um
   * - w00 to w09, e00 to e09
     - middle of the band rows (x 5.67 and 324.27 um), y 14.04 to 150.12 um
     - 15.12 um
   * - h00 to h10
     - middle of the horizontal channel (y 81.81 um), in the 15.96 um slots that hold logic cells: x 21.37 to 117.10,
       228.79 and 276.66 to 308.57 um
     - 15.96 um

The 51 groups hold 663 cells (58.8 um2). The reach check (``scripts/spare_reach.py``) passes on the placed and the
final DEF: 9,305 logic cells, the farthest 8.81 um from a group cell (a FIFO flop at the west band's channel end).
The spare inventory check passes: 51 whole groups, and 671 spare and revision cells unchanged from the global
placement's DEF to the final one.

Before the first whole run, the placed netlist with its spares passed ``equiv`` and ``rtl``
(``build/signoff-runs/cluster-spares-placed-equiv``) and ``--early`` on the placed DEF passed
(``build/signoff-runs/cluster-spares-early``).

Runs
----

A first whole run on the 2.1 tile's first views failed slack alone: ``min_period`` at every tile's ``clk`` pin,
-3.33 ps, because that view gave the tile a minimum period of 1,179.33 ps. The tile's rebuilt views give 1,159.24 ps,
and the cluster laid out again around them passed. A development run on release 2.0's tile views had passed every
check but the record.

Release 2.0 against release 2.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-c-01 (release 2.0)
     - cluster-s-01 (release 2.1)
   * - die and core
     - 329.94 x 157.68 um (52,024.9 um2)
     - the same
   * - utilization (sign-off)
     - 76.3%
     - 76.2%
   * - cells in each band, of its rows (band check, final DEF)
     - west 38.9%, east 33.8%, south 29.4%
     - west 29.0%, east 30.7%, south 28.5%
   * - cells placed at the cluster level, cell area
     - 14,628, 2,019.5 um2
     - 14,066, 1,962.3 um2, of them 663 spare cells (58.8 um2) and 8 revision cells (0.35 um2)
   * - power on the FIR workload (goal at most 52.81 mW)
     - 52.591 mW
     - 52.709 mW
   * - of it in the tiles, and clock, sequential and combinational of the cluster's own logic
     - 48.194 mW; 1.124, 2.413, 0.861 mW
     - 48.376 mW; 1.199, 2.418, 0.717 mW
   * - setup, hold at sign-off (tile views)
     - +133.1 ps, +9.2 ps
     - +88.9 ps, +10.9 ps
   * - global-route overflow (flow log, last pass)
     - 7 tracks on 7 edges, none short
     - 2 tracks on 2 edges, none short
   * - IR drop, FIR workload, VDD and VSS (limit 1.8%)
     - phase 0: 1.081%, 1.269%; phase 1: 1.316%, 1.275%
     - phase 0: 1.086%, 1.264%; phase 1: 1.388%, 1.295%
   * - hold buffers (own check)
     - 7.45% (1,766 buffers)
     - 2.72% (590 buffers)
   * - clock latency, skew, port skew (sign-off)
     - 429.4 ps, 49.2 ps, 11.5 ps
     - 404.8 ps, 44.5 ps, 10.0 ps
   * - clk at the cluster's registers, SS (min, mean; own check)
     - 181.6, 403.7 ps
     - 184.4, 381.8 ps
   * - wire length (sign-off)
     - 97,337 um
     - 98,228 um

The worst drop is 1.388% on VDD at phase 1, at a clock buffer in the west band; with the 2.1 tile's 0.126% it makes
1.25 x (1.388 + 0.126) = 1.89% of the 3% limit. Power is 0.10 mW under the goal.

The signed-off layout's tree stage sourced the hold fix's hook (``flow/cluster_spares/gated_clocks.tcl``), which
times the mode mux's functional branch alone in the repair after the tree. The first layout around the 2.1 tile,
built before the hook existed, had 1,067 hold buffers (4.53%); the signed-off one has 590 (2.72%).

Hold buffers
------------

Release 2.0's cluster held 1,766 hold buffers, 7.45% of its cell area, against release 1.3's 1,256 (5.55%), 1,047 of
them in the west band. The hold paths were read on both releases' sign-off layouts and parasitics, and the flow
was run again from release 2.0's placed database (build/hold-study), once unchanged, which gave release 2.0's trees
and buffers exactly, and with trial hooks after the tree.

The ingress FIFOs' storage flops have no clock gate: each is a scan flop with its write enable in an ``AO32`` before
its data pin, clocked from one of 28 ungated leaves of group 0's tree. Against the registers' mean arrival, from which
the stream inputs' minimum delay of zero counts, each entry's flops are 8.2 to 17.2 ps late at FF and 15.1 to
21.9 ps at SS in release 2.0, about as late as in release 1.3, since the ring controller's 257 registers pull the
mean below every FIFO flop. The repair after the tree was also the same in both releases (755 and 761 buffers).
The difference was the repair after global routing, which started from 6 endpoints under its 10 ps margin in
release 1.3 and inserted 501 buffers, and from 69 in release 2.0, where it inserted 1,005, 375 of them on ingress
storage data pins. It overshot: at sign-off the path from ``s1_axis_tdata[2]`` to ``storage[322]/D`` passed eight hold
buffers and kept +63.3 ps at FF.

A first hook hung each ingress leaf buffer one level higher in the tree. The storage flops then came within 3 ps of
the mean and their data-pin buffers fell from 375 to 11, but one moved leaf also clocked ring-core flops, the repair
after global routing padded scan hops elsewhere, and the cluster held 1,900 buffers (7.62%) with hold at -1.5 ps in
``shift``. It is not used.

The hold slacks just before the repair after global routing then showed the cause. At FF the flow read +2.8 ps at
``u_ingress_1.u_fifo.storage[281]/D`` where ``func`` reads +37.0, ``capture`` +22.2 and ``shift`` +31.5 ps on the same
layout, and loading one corner or both moved it by 1 ps. The flow's constraints hold every mode's clocks at once
and leave both inputs of the test controller's mode multiplexer live, so a hold check at a group register took the
late clock through the capture gate (the multiplexer's ``A1`` input, 14.5 ps later here) against an early port
reference or launch from ``clk`` (``B1``), two branches that share nothing after the ``clk`` port. No sign-off mode
has both branches at once. Under a 40 ps bound the flow saw 6,086 hold endpoints at FF, ``func`` 2,544 and
``capture`` 2,697, so the margin was met on paths that every mode held by 20 to 35 ps.

Release 2.1's hook after the tree (``flow/cluster_spares/gated_clocks.tcl``) disables the multiplexer's arc from
``A1`` during repair, so both repairs time ``clk`` as ``func`` does. Sign-off's constraints are unchanged, and each
test mode is still judged with its own case analysis. On cluster-s-01 the repair after the tree inserted 422 buffers
and the one after global routing 164, and buffers on the cluster's own scan inputs fell from 247 to 28. The stream
ports' budgets and the flow's margin are unchanged. With the arc cut, the flow's hold view of the stream inputs in
capture is about 5 ps less strict than sign-off's capture mode, inside the flow's 10 ps margin (sign-off hold in
capture +12.7 ps in the study, +10.9 ps worst of all modes on cluster-s-01). The hook keeps the file name that the
flow's tree stage reads, though the cluster has no gated FIFO clocks.

The development layout of release 2.1 without the hook already held 1,067 buffers, fewer than release 2.0's 1,766
with the same flow settings. That drop was not traced; the spares change the first placement, and the repair after
global routing is sensitive to which endpoints start under its margin. The hook's effect is measured between two
2.1 layouts that differ only by it (build/hold-study-2: 1,067 and 586 buffers).

Hold buffers by band (``scripts/hold_buffers.py --bands`` on each final DEF, spares counted in the cell area):

.. list-table::
   :header-rows: 1

   * - Band
     - Release 1.3 (cluster after ECO 1)
     - Release 2.0 (cluster-c-01)
     - Release 2.1, no hook (development layout)
     - Release 2.1 (cluster-s-01)
   * - west
     - 604
     - 1,047
     - 456
     - 244
   * - east
     - 142
     - 186
     - 70
     - 5
   * - south
     - 494
     - 447
     - 446
     - 306
   * - channels
     - 16
     - 86
     - 95
     - 35
   * - all, share of cell area
     - 1,256, 5.55%
     - 1,766, 7.45%
     - 1,067, 4.53%
     - 590, 2.72% (goal at most 6.0%)

Trial change of the revision
----------------------------

On a copy of the routed cluster (``build/cluster_spares_trial``), ``flow/cluster_spares/trial_revision.tcl`` set the
revision to 2: bit 0 moved its one load from ``u_bit_0_high`` to ``u_bit_0_low`` and bit 1 its two loads from
``u_bit_1_low`` to ``u_bit_1_high``, and the four nets were routed again with no violation. Against a copy of the
sources with the revision at 2 (``eco/revision_2.patch``), ``--only frozen,routing,drc,lvs,slack,rtl`` passed
(``build/signoff-runs/cluster-spares-trial``): base layers, ports and pin order unchanged, 0 cells added, removed,
resized or moved, 4 nets rerouted. A comparison of the two DEFs shows no other net's wiring, no special net and no
component changed, so the router moved nothing else.

Own checks and IR
-----------------

Release 2.0's own checks ran on the 2.1 netlists with sign-off's parasitics (``make spares-checks``), and all pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0
     - Release 2.1
   * - flat timing of both netlists, worst setup (SS) and hold (FF) of all modes
     - +13.5 ps, +7.3 ps
     - +29.0 ps, +7.8 ps, no loop
   * - hold difference, tile alone against flat
     - 0.1 ps against the 10 ps margin
     - 0.0 ps
   * - SLVT share, tile and cluster
     - 8.7%, 2.5%
     - 9.9%, 2.8%
   * - hold buffers, tile and cluster
     - 0.78%, 7.45%
     - 0.71%, 2.72%
   * - chains
     - 1,242 to 1,308 flops, spread 5.0%
     - the same
   * - shift simulation with the five groups staggered and a capture step
     - 18 chains, 1,326 bits
     - the same, no unknown bit after capture
   * - four-state check after reset, RTL and netlist
     - pass
     - pass
   * - the flat checks' timer against sign-off
     - within 0.30 ps
     - within the 0.50 ps tolerance
   * - clk at the cluster's registers, SS: min, mean, max
     - 181.6, 403.7 ps
     - 184.4, 381.8, 435.0 ps

Flat timing by boundary class against release 2.0 (``make spares-flat-boundary``, func, worst of each class): setup
at SS falls on the ready return into the ingress splitters, from 148.8 to 99.3 ps, with the sign-off's worst path
(tile r0c0's ``n_in_ready[1]`` into ``u_ingress_1.u_splitter.token_data[14]``), and rises on the neighbour data,
tile-to-tile and column 3 to packer paths (150.7 to 171.8 ps) and the splitter to column 0 (215.4 to 291.5 ps).
Hold at FF is at least 76.2 ps in every class (splitter to column 0, 99.2 ps in release 2.0).

IR drop (``make spares-ir-phases``; limit 1.8% at the cluster, 0.6% in the tile):

.. list-table::
   :header-rows: 1

   * - Workload, phase
     - VDD
     - VSS
     - Power
   * - FIR, phase 0 (sign-off)
     - 1.086%
     - 1.264%
     - 52.709 mW
   * - FIR, phase 1
     - 1.388%, at a clock buffer in the west band
     - 1.295%
     - 52.709 mW
   * - shift, phase 0
     - 0.292%
     - 0.350%
     - 13.258 mW
   * - shift, phase 1
     - 0.355%
     - 0.351%
     - 13.258 mW
   * - tile, FIR and shift
     - 0.126%, 0.016%
     - 0.104%, 0.014%
     - 6.047 mW, 1.484 mW

The sign-off run's report (runs/reports/cluster_spares_signoff.txt)::

    PASS  slack        63 of 63 items passed, 299 s
    PASS  power        4 of 4 items passed, 481 s
    PASS  ir           2 of 2 items passed, 663 s
    PASS  drc          3 of 3 items passed, 2005 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS cluster_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

DRC
---

The sign-off draw covered 106 of the die's 528 windows and passed with no marker judged (96,091 markers lie in the 16
rules that stock blocks break too). Release 2.0's seeds 11 to 22 were each drawn in a run of its own
(``make cluster-spares-drc-seeds``, ``signoff run --only drc --seed N -j 2``, build/signoff-runs/cluster-spares-drc-N),
and every one passed with no marker judged. ``make cluster-spares-drc-windows`` places each draw on the die's grid
of 33 x 16 windows of 10.00 x 9.86 um:

.. list-table::
   :header-rows: 1

   * - Draw
     - New windows
     - Union
     - Share of the die
   * - sign-off
     - 106
     - 106
     - 20.1%
   * - seeds 11 to 16
     - 52, 43, 34, 35, 28, 30
     - 328
     - 62.1%
   * - seeds 17 to 22
     - 14, 19, 9, 12, 7, 15
     - 404
     - 76.5%

Release 2.0's draws covered 413 of 528 windows (78.2%) with the same seeds. Of the 124 windows that no draw reached,
108 lie over the tiles, whose own draws cover all 49 of the tile's windows, 14 lie in the vertical channels with no
cell, and 2 in the east band (32.12 with 13 cells and 32.14 with none).
