Flat timing run 02: strap gates, and a timer that keeps the tiles' parasitics
=============================================================================

Flat timing run 01 failed with 82 loop arcs in each mode, setup -216 ps and hold -20 ps. The switch box now sends
every feed-through arc through a kit AND gate with its strap (tile runs 05 to 09), and this run times both final
netlists flat again, with their extracted parasitics, every mode at SS and FF.

A second fault was found on the way. Run 01 was made in OpenROAD with a hierarchical link, and OpenSTA alone gives
the same figures: both left every net inside the tile copies at its pin load when each copy's SPEF was read under its
instance path. The same chain hop read 99.3 ps of hold in the tile alone and 44.9 ps flat, with its clock arriving
60 ps earlier and its wires without capacitance. The router's timer annotated the copies as the tile alone (99.25 ps), so
the check now runs there, and it fails when more than a few hundred drivers are left without parasitics (the tile alone
has 44, full-adder carry and tie outputs, so the eight copies and the top have 376). `make try-flat-parasitics-guard`
runs the check on the same final netlists with a tile SPEF that annotates one net, which stands in for a timer that
drops the copies' parasitics. The guard then stops the check before any timing is read:

.. code-block:: text

   flat_timing: 162028 drivers without parasitics
   flat_timing: FAIL 162028 drivers without parasitics

Loops and the straps
--------------------

.. code-block:: text

   flat_timing: 624 strap gates
   flat_timing: func: no combinational loop
   flat_timing: func: every endpoint constrained

No arc was cut by the timer in any mode: every loop through neighbouring tiles passes a strap gate whose tied strap
makes its output constant. The disabled arcs in the cluster's constraints apply only to the tile views and match
nothing here.

Slack
-----

The views-based figures are those of the cluster's sign-off run on the same layout (cluster-06), which times the
cluster's own paths and the tiles through their Liberty views; the flat figures time every path of both netlists.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Views setup
     - Flat setup
     - Views hold
     - Flat hold
   * - func SS
     - +131.5 ps
     - +20.9 ps
     - +30.8 ps
     - +31.2 ps
   * - func FF
     - +337.9 ps
     - +314.4 ps
     - +17.7 ps
     - +11.4 ps
   * - shift SS
     - +484.9 ps
     - +484.9 ps
     - +28.2 ps
     - +29.1 ps
   * - shift FF
     - +818.1 ps
     - +818.1 ps
     - +6.9 ps
     - +8.1 ps
   * - capture SS
     - +131.5 ps
     - +20.9 ps
     - +39.2 ps
     - +32.3 ps
   * - capture FF
     - +335.5 ps
     - +314.5 ps
     - +17.7 ps
     - +11.4 ps

Flat setup at SS is worst inside the tiles, on PE0's multiplier (``g_pe[0].u_pe.u_operand_a.head_data[2]`` to
``u_datapath.stage_1_product[29]``, +20.9 ps in every copy), which the views do not contain. Flat hold at FF is worst
on a chain hop inside PE4 in shift (+8.1 ps) and on ``stage_2_total[11]`` to ``stage_2_total[14]`` in func (+11.4 ps);
the views-based run's worst hold in shift (+6.9 ps) is a top-level path that the flat run reads 1.2 ps better.

The worst flat setup path and the views-based figures of the same mode and corner are compared under Boundary paths
below.

Boundary paths
--------------

``make flat-boundary`` reports the worst path through each class of tile pins. Every class has hundreds of
picoseconds to spare in setup, and the least hold at FF is 43.4 ps, so none of the tile's own 345 and 350 ps shares,
the channel hop or the 35 ps allowance for the skew between group clocks is short for a real path:

.. list-table::
   :header-rows: 1

   * - Class, func
     - Setup SS
     - Hold FF
     - Worst setup path
   * - any tile side output
     - +186.6 ps
     - +43.5 ps
     - ``u_tile_r0c3/u_config.route_select[32]`` to ``u_egress_1.u_fifo.level[2]``
   * - ready return through the tiles' ``*_in_ready``
     - +139.9 ps
     - +97.9 ps
     - ``u_tile_r1c0/u_config.route_select[185]`` to ``u_ingress_0.u_splitter.token_data[9]``
   * - splitter into column 0
     - +258.4 ps
     - +91.9 ps
     - ``u_ingress_1.u_splitter.token_valid`` to ``u_tile_r0c0/g_pe[2].u_pe.u_operand_a.ready_register``
   * - column 3 into the packer
     - +186.6 ps
     - +43.5 ps
     - as the side outputs

In ``shift`` the classes have at least 895 ps of setup and 111 ps of hold at FF. The paths between group clocks are
the tile-to-tile and ready paths between columns, whose launching and capturing clocks part at the group selection,
and they are in the classes above. The worst path through a side input that a neighbouring tile drives runs from
``u_tile_r0c3/u_config.route_select[32]`` north into r1c3, through its feed-through to the east and into
``u_egress_1.u_fifo.level[2]`` (+186.6 ps at SS), and its least hold at FF is +94.7 ps, from a taken flag of r0c2 into
one of r0c3. The figures come from ``make flat-boundary`` on the same netlists.

Hold inside the tiles
---------------------

The hold difference check times the tile alone and the cluster flat, at FF in every mode, and compares every tile
endpoint with its eight copies.

.. code-block:: text

   func:    hold_difference: pass, the 10.0 ps margin covers 0.9 ps
   shift:   hold_difference: pass, the 10.0 ps margin covers 0.9 ps
   capture: hold_difference: pass, the 10.0 ps margin covers 0.9 ps

The worst difference, 0.9 ps, is on endpoints with more than 17 ps of hold either way. The tile's hold margin in the
flow stays at 10 ps, which covers it, and run 01's chain hop at -0.85 ps came from the lost parasitics.

The capture wait
----------------

In ``shift`` and ``capture`` the check lifts the case analysis and the input delays on ``scan_en`` and reads the
arrival of its paths from the port:

.. code-block:: text

   flat_timing: capture: scan_en reaches 23388 scan flops by 1219.78 ps (u_ingress_1.u_fifo.storage[425]$_DFFE_PP_/SE)
   flat_timing: capture: scan_en reaches 48 clock gates by 730.68 ps (u_tile_r0c0/u_config.g_pe[4].u_gate.u_cell/SE)
   flat_timing: capture: scan_en reaches the capture synchronizer from 78.99 ps
   FIGURE flat_capture_wait_margin_ps 27083.2

The specification's capture wait is 24 cycles of ``clk``, 28,224 ps, counted from the synchronizer's sample. The fall
of ``scan_en`` reaches the last scan flop 1,141 ps after it reaches the synchronizer, so the first capture pulse comes
27.1 ns after every flop and clock gate has left shift. The 16 ns that the specification allowed for the settling is
the bound that shift timing proves, and the measured settling is 1.22 ns of it.

Figures of this run come from the final netlists of tile-09 and cluster-06 (commit b3fc1b8), as ``make checks`` read
them from the sign-off output folders.
