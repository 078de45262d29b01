Scan chains and shift groups
============================

The cluster has 18 scan chains (``CLUSTER_SCAN_CHAINS``), each starting at ``scan_in[i]`` and ending at
``scan_out[i]`` on the south edge. Every chain stays inside one shift group, so no hop of a chain sees the stagger
between the group clocks. The tester shifts group g on ``scan_clk_g`` at 100 MHz with the rising edges of groups 0 to 4
at 0, 2, 4, 6 and 8 ns, and changes ``scan_en`` only while all five clocks are low, as the interface specification
describes under Test modes.

Groups
------

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Flops
   * - 0
     - ``scan_clk_0``
     - the cluster's own logic: stream FIFOs, splitters, packers, ring controller and reset distribution
   * - 1 to 4
     - ``scan_clk_1`` to ``scan_clk_4``
     - tiles ``u_tile_r0c(g-1)`` and ``u_tile_r1c(g-1)``

The capture controller's nine flops run on ``clk`` itself, count the capture pulses and are kept off the chains. The
reset synchronizers' flops have an asynchronous clear, which no ASAP7 scan flop offers, and are bypassed in test modes;
they are kept off the chains too.

Chains
------

Each tile has four chains (``TILE_SCAN_CHAINS``). A group 1 to 4 chain runs through tile chain k of ``u_tile_r0c(g-1)``,
through the channel into tile chain k of ``u_tile_r1c(g-1)``, and on to its ``scan_out``. ASAP7's scan flop has only an
inverted output, so a chain with an odd number of flops delivers its data inverted at ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Group
     - Path
     - Flops
     - Inverting
   * - ``scan_in[4(g-1)+k]`` for k = 0, 1, 2
     - g = 1 to 4
     - tile chain k of ``u_tile_r0c(g-1)``, then of ``u_tile_r1c(g-1)``
     - 1,306 (653 + 653)
     - no
   * - ``scan_in[4(g-1)+3]``
     - g = 1 to 4
     - tile chain 3 of ``u_tile_r0c(g-1)``, then of ``u_tile_r1c(g-1)``
     - 1,308 (654 + 654)
     - no
   * - ``scan_in[16]``, ``scan_in[17]``
     - 0
     - the cluster's own flops, stitched by location
     - 1,242 each
     - no

The longest chain is 5.3% longer than the shortest, inside the 10% target. Within a tile, chain k holds 653 flops for
k = 0 to 2 and 654 for k = 3, and inverts for k = 0 to 2. These figures come from tile run 02 and cluster run 01 in
the run records; the flow writes the order of every chain to ``scan_chains.tsv`` in each level's build folder, and the
project's chain check holds each new build to the same rules.
