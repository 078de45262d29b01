Tile run 01: first synthesis and placement with four PEs
========================================================

The first synthesis of the tile with ``PE_COUNT`` = 4 gave 15,463 cells and 2,401 registers, and placement with scan
flops and estimated parasitics gave 16,388 cells at 56.7% utilization. Eight such tiles and the cluster's own logic
(about 9,000 cells after synthesis) would place near 150,000 cells, against about 195,000 asked for. Five PEs bring the
whole cluster nearest, so ``PE_COUNT`` was set to 5 (tile run 02).

Placed timing at the slow corner missed by 63.6 ps:

.. code-block:: text

   w_in_ready[1] (output)                315.00  378.57  -63.57 (VIOLATED)
   w_in_ready[0] (output)                315.00  367.22  -52.22 (VIOLATED)
   u_switch_box.taken[15]$_SDFF_PP0_/D   671.74  679.30   -7.56 (VIOLATED)

The register-to-side-output bound took both the 30 ps skew allowance and the 35 ps uncertainty off the 380 ps share,
so the budget was 315 ps instead of 345 ps. The bound was rewritten to take the allowance once (380 - 35 ps) and to
leave out the launching register's clock latency, since the neighbour's input delay counts from the mean clock
arrival. A second fault showed after the first clock tree: with latency counted, ``u_operand_a.ready_register`` to
``e_in_ready[1]`` reached -155 ps. Both are fixed in the constraints of tile run 02.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01 (4 PEs, placed)
     - Run 02 (5 PEs, placed)
   * - Cells
     - 16,388
     - 19,271
   * - Worst setup slack
     - -63.6 ps
     - +4.5 ps
   * - Total negative slack
     - -123.3 ps
     - 0
