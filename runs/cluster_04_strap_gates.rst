Cluster run 06: the tiles with strap gates
==========================================

The cluster was built again on the views of tile run 09 (strap gates, straps on two cycles, setup ECO after routing)
with its own RTL, constraints and scripts unchanged. The flow took three minutes to GDS. Its setup at the flow's final
report was +101.5 ps with no negative slack.

A run of every check but drc, bench, coverage, mutants and gatesim (``build/signoff-runs/cluster-pre``) passed 21 and
failed two, both for a reason outside the layout:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail cgra_tile: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR goals        1 of 2 items passed, 0 s

The tile's own whole run was still going, and the FIR goal needs the bench. The whole run that followed, with
``--record``, passed every check:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 61 s
           note: combinational loops that are listed: 108
   PASS  slack        63 of 63 items passed, 375 s
   PASS  ir           2 of 2 items passed, 1101 s
   PASS  mutants      2 of 2 items passed, 2562 s
   PASS  drc          3 of 3 items passed, 2563 s
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The 108 listed loops are those that the tile views' side-to-side arcs close between neighbours. The constraints
disable those arcs, and the ``[[allow]]`` entry that lists the eight tiles says why, which is now true of the netlist
as well: each loop is cut inside a switch box by a strap gate whose strap the cluster ties.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-05
     - cluster-06
   * - Setup, hold with the tiles' views
     - +96.9 ps, +5.2 ps
     - +131.5 ps, +6.9 ps
   * - Power on the FIR workload
     - 58.6 mW (tiles at 6.77 mW)
     - 58.2 mW (tiles at 6.75 mW)
   * - IR drop, VDD and VSS
     - 1.45%, 1.16%
     - 1.36%, 1.17%
   * - Own cell area
     - 1,974.9 um2
     - 1,945.9 um2
   * - Hold buffers, own script
     - 5.73%
     - 5.55%
   * - SLVT share, own script
     - 3.1%
     - 2.9%

The worst VDD drop now sits at the feed point of ``u_tile_r1c3`` (293.706, 126.447), the worst VSS drop at
``u_ingress_0.u_splitter.token_data[5]`` (14.391, 20.52).
