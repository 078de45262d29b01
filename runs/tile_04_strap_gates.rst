Tile runs 05 to 09: strap gates, straps on two cycles, setup ECO after routing
==============================================================================

Flat timing run 01 showed that synthesis had merged the feed-through straps into compound gates with live signals,
so the tied straps no longer cut the loops and false paths through neighbouring tiles. The switch box now sends every
side-to-side arc through one kit AND gate with its strap (``strap_gate``, 78 gates a tile: 2 x 17 token bits from the
west side, 2 x 17 toward the east side and 10 readies). A timing run of the synthesized tile with every strap setting
found no path from a side input to a side output with both straps low, and with one strap high only the arcs that
strap allows (288 paths each). ``make prove-switch-box`` proved the synthesized tile equal to the frozen RTL with the
straps free and at each of their four settings, and the bad copy in tests/cases fails at ``e_out_data[0]``.

Each run below is the whole flow from synthesis, 3.5 to 4 minutes on 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup
     - Sign-off setup, hold
     - Outcome
   * - tile-05
     - strap gates dont_touch from the floorplan, hold margin 20 ps
     - -11.9 ps
     - not run
     - 343 hold buffers after the tree, some on the taken flags' inputs, whose long path ends there too
   * - tile-06
     - hold margin back to 10 ps
     - -0.78 ps
     - +0.7 ps, +10.8 ps
     - whole run: crossings, constrained and electrical failed (below)
   * - tile-07
     - straps on two cycles, dont_touch after the tree
     - -17.5 ps
     - not run
     - port buffers now in place, strap gates unsized through repair
   * - tile-08
     - strap gates free for sizing, counted after the tree
     - -4.86 ps
     - -3.2 ps, +10.6 ps
     - two endpoints into ``u_switch_box.taken`` miss
   * - tile-09
     - setup ECO after detailed routing
     - +0.71 ps
     - +2.6 ps, +10.7 ps
     - 12 cells resized, 46 nets routed again, no router violation

A setup margin of 10 ps for the flow's repair was also tried on tile-08's settings and gave -9.3 ps, so it was dropped.

The hold margin
---------------

Tile-05 raised the flow's hold margin to 20 ps, on the reading of flat run 01 that hold inside a tile was up to
11.5 ps worse flat than alone. That reading came from a timer that had lost the tile copies' parasitics (flat timing
run 02), and with flat timing in the router's timer no tile endpoint read worse flat than alone (the hold difference
check). The margin went back to 10 ps, and tile-06 met timing within 1 ps.

The whole run of tile-06
------------------------

.. code-block:: text

   FAIL  crossings    3 of 6 items passed, 272 s
           fail unlisted/func: 36 crossings with no [[crossing]] entry: edge_east (asynchronous) to
           u_switch_box.taken[9] (clk), edge_west (asynchronous) to u_switch_box.taken[9] (clk) ...
   FAIL  electrical   18 of 19 items passed, 704 s
           fail port_buffers: 36 ports meet logic with no buffer or pad between: edge_east, edge_west,
           w_in_data[0], w_in_data[10], w_in_data[11] and 31 more
   FAIL  constrained  25 of 26 items passed, 1077 s
           fail inputs: 2 inputs are cut in every mode (give an asynchronous one a set_max_delay): edge_east, edge_west

A setup false path had declared the straps static, and sign-off then takes them as cut and asynchronous. They are
now timed over two cycles (``set_multicycle_path 2 -setup``, ``1 -hold``), with the reason in the constraints and a
testbench assertion that every tile's straps hold one value through each run. The 36 unbuffered ports are the two
straps and the 34 west token inputs, whose nets meet a strap gate: the port buffering leaves alone a port that meets
a dont_touch cell. The gates are now left free and counted instead, after the tree in the flow and in all eight
copies by the flat check, because repair only resizes, clones or buffers them. A run of crossings, electrical,
constrained, clocks, exceptions and sdc on tile-09 passed all six.

The route ECO
-------------

After detailed routing, tile-08 missed by 3.2 ps on two fork-ready paths from ``w_out_ready[0]`` into the taken flags,
through the west ready strap gate, the fork's AND over all branches and the per-output select. The flow's last repair
works on global-route estimates. A hook after detailed routing (``flow/tile/route_eco.tcl``) extracts the wires,
resizes cells on failing paths with ``repair_timing -sequence sizeup,swap,vt_swap``, legalizes, and routes again only
the nets of cells that changed or moved:

.. code-block:: text

   route eco: before, setup -3.2 ps, hold 9.9 ps
   route eco: 12 cells changed, 46 nets routed again
   route eco: after, setup 2.6 ps, hold 9.9 ps

Its extraction read the same -3.2 ps as sign-off before the repair and the same +2.6 ps after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-04 (frozen RTL)
     - tile-09
   * - Cells placed
     - 19,624
     - 19,693
   * - Cell area
     - 2,788.0 um2
     - 2,780.1 um2
   * - Utilization routed
     - 59.75%
     - 59.1%
   * - SLVT share
     - 14.3%
     - 13.0%
   * - Sign-off setup, hold
     - +2.9 ps, +10.6 ps
     - +2.6 ps, +10.7 ps
