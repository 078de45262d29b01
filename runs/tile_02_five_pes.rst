Tile run 02: five PEs, routed
=============================

With ``PE_COUNT`` = 5 the tile synthesized to 17,791 cells (2,613 registers, six clock gates, 8.5% SLVT). Scan
replacement left no flop without a scan twin, and the 2,613 scan flops were stitched into four chains of 653 or 654.
The core is 68.58 um square (cell area after the scan swap divided by 0.56), the die 70.74 um, and every east/west and
north/south pin pair lines up exactly.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS (SS)
     - Hold WNS
   * - Placed, ideal clock
     - 19,271
     - 58.4%
     - +4.5 ps
     - +16.9 ps
   * - Clock tree
     - 19,479
     - 59.0%
     - +8.5 ps
     - +16.5 ps
   * - Routed, sign-off extraction
     - 19,624
     - 59.75%
     - +2.9 ps
     - +10.6 ps (FF)

The clock tree has 179 ps of insertion delay and 11.8 ps of skew. The router left no violation. Hold repair added 122
buffers (0.35% of cell area). The power grid's M5 straps were made three times as dense as the platform's after a
first estimate of 2 to 4% static drop over a packed multiplier, at a cost of about 7 ps of setup.

The tightest paths run from a side input through the crossbar into an operand buffer's data register (+1.6 ps at the
flow's own extraction), from a buffer's valid register to a side output (about +15 ps) and from a side input to a
fork's taken flag (about +10 ps). These are the boundary paths that the architecture names as its main risk.
