Release 1.0: make signoff from a fresh clone
============================================

The release run cloned the repository at commit 46e53c4 into a new folder, with its build folder linked to an empty
one, and ran

.. code-block:: text

   make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release

which rebuilt both levels from RTL to GDS in 99 minutes 38 seconds, ran the sign-off command at the tile and the cluster with the release bars,
the project's own checks, the shift-workload power and IR runs at both levels, and the drop maps. ``make views``
followed in the same clone.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``tile-final``
     - pass
     - 238 s
   * - ``tile-views``
     - pass
     - 48 s
   * - ``cluster-final``
     - pass
     - 170 s
   * - ``tile-signoff``
     - pass, SIGNOFF PASS with the release bars
     - 1,400 s
   * - ``cluster-signoff``
     - pass, SIGNOFF PASS with the release bars
     - 2,275 s
   * - ``checks``
     - FAIL, the shift simulation only (below)
     - 777 s
   * - ``shift-ir``
     - pass, tile 0.014% at 1.57 mW, cluster 0.357% and 0.293% at 13.97 mW with the tiles at 1.57 mW
     - 1,062 s
   * - ``drop-maps``
     - pass, the eight maps now in runs/drop_maps
     - 6 s

Both levels' final DEFs came out equal, byte for byte, to those of the whole runs tile-09 and cluster-06 made in the
working tree before (SHA-256 ``c261615b3b64`` for the tile and ``cbe4b6961eff`` for the cluster), so the records of
those runs describe the release's layouts as well.

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared their figures with runs/signoff.csv (record, 24 of 24 items each within 2%), and runs/reports holds
their lines. The tile: setup +2.6 ps, hold +10.7 ps, 6.75 mW on the FIR workload, 17,758 cells synthesized. The
cluster with the tiles' views: setup +131.5 ps, hold +6.9 ps, 58.23 mW, 9,284 cells of its own synthesized.

Of the own checks, the floorplan and scan targets (14 and 12 items), the chain check (70 items, 1,242 to 1,308 flops),
the threshold shares (tile 13.0%, cluster 2.9% SLVT), the hold buffers (tile 0.27%, cluster 5.55% of cell area), the
clock figures, the flat timing in all three modes (setup +20.9 ps at SS, hold +8.1 ps at FF, no loop, 624 strap gates,
capture wait 27.1 ns longer than the settling of ``scan_en``), the hold difference (0.9 ps at most against the 10 ps
margin) and the four-state check after reset passed. The shift simulation failed before it ran:

.. code-block:: text

   /bin/sh: 1: cannot create build/checks/shift/chains.log: Directory nonexistent
   make[2]: *** [scripts/checks.mk:99: check-shift] Error 1

In the working tree the folder had been left by an earlier check, and in the fresh clone no step had made it. With the
folder made by hand, ``make check-shift`` passed in the release clone at the same commit in 3 minutes 48 seconds:

.. code-block:: text

   shift: pass 18 chains, 1326 bits compared, longest chain 1308, no X after capture, 7691 bits changed by it

Commit 5c15e4b makes the folder in the check itself. A whole ``make signoff`` at that commit has not been run.

``make views`` then wrote both levels' hand-off views into build/handoff in 14 seconds: GDS (the cluster's with the
tile merged in, 51.8 MB), LEF, Liberty at SS, TT and FF, each written in a session of its own from the functional
constraints without the driving cell, the final netlist, SPEF and the SDC of each mode. The cluster's SS view equals,
byte for byte, the one that ``make check-views`` judged in the working tree.

Not run in the release: ``make check-views``, whose Liberty half fails and stands in signoff/pending (it was run on the
same layouts in the working tree), ``make flat-boundary`` (same), and CI, which passed 14 of 14 steps in 17 minutes in
its own fresh clone at the same commit with an empty HOME.
