Release 2.1: spare groups and revision cells, make signoff from a fresh clone
=============================================================================

Release 2.1 is the tile with spare groups (tile-s-01, runs/tile_07_spares.rst) under the cluster with spare groups
and revision cells (cluster-s-01, runs/cluster_07_spares.rst). The release run was made at commit 102fcc3 in a new
clone with its build folder linked to an empty one:

.. code-block:: text

   make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release

It rebuilt every layout from the sources. Release 1.2's three DEFs, release 1.3's two and release 2.0's two came out
byte for byte (runs/release_1_2_layouts.sha256, runs/release_1_3_layouts.sha256 and runs/release_2_0_layouts.sha256),
and release 2.1's tile and cluster DEFs equal those of tile-s-01 and cluster-s-01 (``4109d438cb88`` and
``77dcf01f2f1c``). It then ran the sign-off command with the release bars at both levels (29 and 31 checks, the
record check among them, with the same figures as the recorded runs), the gate-enable check, the floorplan, scan,
reach and inventory checks of both placed levels with the bands' floors, the own checks on the two final netlists
with the spares' reach and inventory on the final DEFs and the cluster's hold buffers against the 6.0% goal, flat
timing by boundary class against release 2.0, IR at both bump phases on both workloads, the drop maps with each
band's worst drop, both trial metal-only changes with their sign-off checks, and the views with their checks.

28 of the 29 steps passed, in 89 minutes 16 seconds of step time. The step ``handoff-checks`` failed, on the one
figure that signoff/pending lists under ``view_liberty``: the views, the LEF checks and all twelve stand-alone
constraint sets passed, and the Liberty check found 614 tile figures and 311 of 312 cluster figures at each of SS and
FF within tolerance, the other one being the cluster view's setup at ``s0_axis_tvalid`` at SS (108.0 ps against 97.3 ps
in the layout, 0.7 ps beyond the 10 ps tolerance and on the safe side), as on this machine's build.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``tile-final``
     - pass
     - 78 s
   * - ``tile-views``
     - pass
     - 16 s
   * - ``cluster-final``
     - pass
     - 73 s
   * - ``eco1-sources``
     - pass
     - 1 s
   * - ``eco1-synth``
     - pass
     - 2 s
   * - ``eco1-final``
     - pass
     - 16 s
   * - ``release-1.2-layouts``
     - pass
     - 2 s
   * - ``tile-low-power-final``
     - pass
     - 79 s
   * - ``tile-low-power-views``
     - pass
     - 9 s
   * - ``cluster-low-power-final``
     - pass
     - 9 s
   * - ``release-1.3-layouts``
     - pass
     - 1 s
   * - ``tile-compact-final``
     - pass
     - 81 s
   * - ``tile-compact-views``
     - pass
     - 10 s
   * - ``cluster-compact-final``
     - pass
     - 66 s
   * - ``release-2.0-layouts``
     - pass
     - 1 s
   * - ``tile-spares-final``
     - pass
     - 71 s
   * - ``tile-spares-views``
     - pass
     - 10 s
   * - ``cluster-spares-final``
     - pass
     - 65 s
   * - ``tile-spares-signoff``
     - pass
     - 587 s
   * - ``cluster-spares-signoff``
     - pass
     - 1023 s
   * - ``tile-spares-gate-enables``
     - pass
     - 152 s
   * - ``check-floorplan-spares``
     - pass
     - 8 s
   * - ``spares-checks``
     - pass
     - 414 s
   * - ``spares-flat-boundary``
     - pass
     - 192 s
   * - ``spares-ir-phases``
     - pass
     - 918 s
   * - ``spares-drop-maps``
     - pass
     - 8 s
   * - ``tile-spares-trial-signoff``
     - pass
     - 304 s
   * - ``cluster-spares-trial-signoff``
     - pass
     - 663 s
   * - ``handoff-checks``
     - FAIL
     - 497 s

The sign-off runs' last lines:

.. code-block:: text

   SIGNOFF PASS tile_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_spares: 31 passed; not applicable: antenna, rebuilt, faults

The record check at both levels found the recorded sign-off figures again. Of the own checks and IR runs, those read
back here equalled the run records: flat setup +29.0 ps and hold +7.8 ps, the cluster's hold buffers at 2.72%, the
shift simulation of 18 chains and 1,326 bits, the worst reach of 8.81 um, and the IR drop at phase 1 of 1.388% and
1.295% (FIR) and 0.355% and 0.351% (shift). The cluster's
DRC seeds are not part of the run; they are drawn one run each (make cluster-spares-drc-seeds) and recorded in
runs/cluster_07_spares.rst.
