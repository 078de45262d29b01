Cluster run 01: first pass to GDS
=================================

The cluster synthesized to 9,207 cells (2,499 registers) with the eight tiles as hardened instances. The die is 346.36 x
164.16 um with 9.61 um channels between columns and 9.18 um between rows. A first route failed with 522 tile pins off
the routing tracks; placing the tile corners on a 0.432 x 2.16 um grid fixed it. Placement gave +33.2 ps of setup and
+34.7 ps of hold slack. After clock trees and routing (no router violation), sign-off timing failed six of 69 items:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Miss
     - Path
   * - func SS, output budget
     - -48 ps
     - ``rst_n`` to ``s1_axis_tready``
   * - func SS, capture SS
     - -15 ps
     - ``scan_in[2]`` into ``u_tile_r0c0``
   * - capture SS, TT, FF (hold)
     - -4 ps
     - ``ring_in_valid`` into the ring side

The reset crossing check failed as well. Synthesis had folded the reset synchronizer's test bypass into the gates that
the reset feeds, so case analysis on ``test_mode`` could not cut the raw reset; the bypass is now built from kit cells.
The tiles' scan inputs have no cluster register on their shift clocks, so their port budget counts from the ideal edge
and hold repair delayed them by about 370 ps, which the functional mode then timed as a setup path. Flat timing of
both netlists (the project's own script, on the flow's parasitics) gave -39 ps setup in func SS and -15 ps hold in
capture FF. Hold buffers were 5.2% of the cluster's own cell area and SLVT 5.3% of its cells.
