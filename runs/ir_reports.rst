IR reports: both modes at both levels
=====================================

Static IR drop is computed by the sign-off command's power and ir checks at the typical corner (TT, 0.70 V supply),
each level on its own grid. The tile is fed over its M6 supply pins, the cluster at the 22 VDD and 20 VSS feed points
of its 7 x 4 bumps (``power.sources`` in the cluster's configuration), and the cluster counts each tile as one current
sink of the power given for it. The specification's limits at the workload's power are 0.6% (tile) and 1.8% (cluster)
on each rail.

The figures come from the layouts of tile-09 and cluster-06 (commit 46e53c4, final DEFs beginning ``c261615b3b64`` and
``cbe4b6961eff``): the FIR runs are the whole sign-off runs, the shift runs ``make shift-ir``, run in the working tree
on the same layouts. The release run repeats both.

Runs
----

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Run
     - Power
     - Worst VDD drop
     - Worst VSS drop
     - Limit
   * - tile, FIR
     - tile-09, ``signoff run signoff/tile.toml``
     - 6.75 mW (``test=workload``, func, 28,383 to 34,686 ns)
     - 0.069%, 0.484 mV at ``clkbuf_3_2__f_clk`` (24.246, 11.07)
     - 0.070%, 0.489 mV at ``clkbuf_leaf_24_clk`` (34.398, 63.72)
     - 0.6%
   * - cluster, FIR
     - cluster-06, ``signoff run signoff/cluster.toml``
     - 58.23 mW, of which 53.98 mW are the tiles at 6.75 mW each
     - 1.360%, 9.52 mV at the feed of ``u_tile_r1c3`` (293.706, 126.447)
     - 1.170%, 8.19 mV at ``u_ingress_0.u_splitter.token_data[5]`` (14.391, 20.52)
     - 1.8%
   * - tile, shift
     - ``make tile-shift-ir``
     - 1.57 mW (``test=shift_power``, shift, 93 to 20,103 ns)
     - 0.014%, 0.095 mV at ``_18377_`` (58.644, 39.69)
     - 0.014%, 0.095 mV at ``clkbuf_leaf_4__02619_`` (58.104, 29.7)
     - 0.6%
   * - cluster, shift
     - ``make cluster-shift-ir``, tiles at their shift power
     - 13.97 mW, of which 12.58 mW are the tiles at 1.57 mW each
     - 0.357%, 2.5 mV at ``input74`` (1.539, 111.51)
     - 0.293%, 2.05 mV at ``hold2224`` (8.991, 20.52)
     - 1.8%

Locations are in micrometres from the die's origin. In the cluster a tile is one node near its centre, so a worst point
named ``u_tile_*`` is the drop where the cluster's grid delivers that tile's current. The cluster's shift run takes the
tiles' power as a number, so the power check notes that their power and drop are estimates there.

Derivation of the two targets
-----------------------------

The levels' drops add, and static drop scales with current, so the target of 3% at 1.25 times the FIR workload's
power is met when 1.25 times the sum of the two levels' drops at the workload's power is at most 3%. The worst point
of each level is added, although the two need not lie above each other.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile, FIR
     - Cluster, FIR
     - Sum times 1.25
     - Tile, shift
     - Cluster, shift
     - Shift sum
     - Target
   * - VDD
     - 0.069%
     - 1.360%
     - 1.79%
     - 0.014%
     - 0.357%
     - 0.37%
     - 3%
   * - VSS
     - 0.070%
     - 1.170%
     - 1.55%
     - 0.014%
     - 0.293%
     - 0.31%
     - 3%

The shift target is 3% at the shift power itself, without the factor.

Tile power in the cluster's shift run
-------------------------------------

By default the power check counts each hardened tile at the power of the tile's own whole run, which is on the FIR
workload, whatever workload the cluster's run uses. The note of the cluster's shift run said so: "each cgra_tile counts
with the 6.77 mW of its own run". Setting ``power.macro_mw.cgra_tile`` to a ``[vars]`` entry does not serve, because
an entry of ``[vars]`` is a string and the power check takes only a number. A trial with ``macro_mw.cgra_tile =
"$tile_mw"`` and ``-D tile_mw=1.594`` stopped with:

.. code-block:: text

   ERROR power        0 of 1 items passed, 391 s
           error run: power.macro_mw: cgra_tile must be a macro of the layout, with a power above zero

A configuration that includes the cluster's and sets ``macro_mw.cgra_tile = 1.594`` as a number was taken: the power
check counted 12.752 mW of macros, eight times 1.594 mW, and passed. ``make cluster-shift-ir`` therefore writes such a
configuration (``build/signoff-runs/cluster-shift-ir.toml``) from the tile's shift run with
``scripts/shift_power_config.py`` and runs the cluster on it. The script fails when that run's power check did not
pass, when its power is on another workload, or when the tile's final DEF has changed since, so ``make shift-ir`` runs
the tile first. The cluster's own configuration and its FIR run are unchanged.

Both trials (``--only power,ir`` with the shift settings, 4 cores each, one after the other) read the layouts that
stood in ``build/`` during the rebuild, the cluster DEF beginning ``f21325c8e48d`` and the tile's views and GDS of the
same moment. These are neither the older layouts nor the final ones, so the trials only show the size of the effect.
Both already use the 7 x 4 bumps:

.. list-table::
   :header-rows: 1

   * - Cluster shift run, interim layouts
     - Power
     - Worst VDD drop
     - Worst VSS drop
   * - tiles at 6.77 mW (``build/signoff-runs/ir-trial-control``)
     - 55.67 mW
     - 1.319%, 9.23 mV at ``u_tile_r1c3`` (293.706, 126.447)
     - 1.049%, 7.34 mV at ``u_tile_r0c0`` (52.65, 46.143)
   * - tiles at 1.594 mW (``build/signoff-runs/ir-trial-include``)
     - 14.26 mW
     - 0.414%, 2.9 mV at ``input56`` (2.052, 116.37)
     - 0.332%, 2.32 mV at ``rebuffer201`` (2.592, 13.5)

With a number in place of the tile's own run, the power check notes that the tile's power is only what Liberty and
``power.macro_mw`` state, so power and drop are estimates there.

Drop maps
---------

``make drop-maps`` draws each rail of the four runs with ``scripts/drop_map.py``, one pixel for each bin of 0.54 um
(tile) or 1.35 um (cluster) holding the worst drop of its nodes, with a side file that gives the colour scale, the
supply that the percentages are of, and the worst point. The maps in runs/drop_maps are those of the release run.
Each map's worst drop agrees in value and place with the ir check's item. The cluster's maps show the bands alone,
with the tiles as single points.
