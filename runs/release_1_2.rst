Release 1.2: release 1.1 with ECO 1, make signoff from a fresh clone
======================================================================

Release 1.2 is the tile and cluster of release 1.1 with ECO 1 on the cluster (ECO run 01). The release run was made at
commit e0b7a94 in a new clone with its build folder linked to an empty one:

.. code-block:: text

   make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release

It rebuilt the tile and the released cluster from RTL to GDS, applied the patch to a copy of the sources, synthesized
that copy and ran the ECO script on the released routed cluster, then ran the sign-off command with the release bars
at the tile, the released cluster and the cluster after the ECO, the own checks on both clusters, the shift-workload
power and IR runs and the drop maps. Every step passed, in 139 minutes 18 seconds (14 passed, 0 failed).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``tile-final``
     - pass
     - 197 s
   * - ``tile-views``
     - pass
     - 47 s
   * - ``cluster-final``
     - pass
     - 168 s
   * - ``eco1-sources``, ``eco1-synth``, ``eco1-final``
     - pass
     - 1 s, 4 s, 36 s
   * - ``tile-signoff``
     - pass, SIGNOFF PASS with the release bars
     - 1,155 s
   * - ``cluster-signoff``
     - pass, SIGNOFF PASS with the release bars
     - 2,068 s
   * - ``eco1-signoff``
     - pass, SIGNOFF PASS with the release bars
     - 1,863 s
   * - ``checks``
     - pass, every own check on the released levels
     - 720 s
   * - ``eco1-checks``
     - pass, every own check on the cluster after the ECO
     - 723 s
   * - ``shift-ir``, ``eco1-shift-ir``
     - pass
     - 989 s, 376 s
   * - ``drop-maps``
     - pass
     - 8 s

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cluster_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The final DEFs are byte for byte those of tile-09, cluster-06 and ECO run 01 (SHA-256 ``c261615b3b64``,
``cbe4b6961eff`` and ``1e4c4d112159``). The GDS files have the same size as those of the working build and differ only in
the date fields of their library and structure records, which each merge stamps (2,120 bytes for the cluster after
the ECO). The sign-off figures are those of the earlier runs: the tile setup +2.6 ps, hold +10.7 ps, 6.75 mW; the
released cluster with the tiles' views setup +131.5 ps, hold +6.9 ps, 58.23 mW; after the ECO +131.4 ps, +6.8 ps,
58.23 mW, with 2 cells added, 0 moved and 7 nets rerouted against its targets, and its mutants at 93.3% and 95%.
The record check compared each level's main figures with runs/signoff.csv and passed (24 items each).

The own checks on the cluster after the ECO, with the frozen tile:

.. code-block:: text

   shift: pass 18 chains, 1326 bits compared, longest chain 1308, no X after capture, 7691 bits changed by it
   vt_share cluster: pass SLVT 2.9% of cells, limit 28%
   hold_buffers cluster: pass 5.55% of cell area, limit under 8%
   FIGURE flat_setup_slack_func_ss_ps 20.9
   FIGURE flat_hold_slack_shift_ff_ps 8.0
   FIGURE flat_capture_wait_margin_ps 27083.2
   hold_difference: pass, the 10.0 ps margin covers 0.9 ps
   reset_x: pass every control output known in 64 cycles after reset

Views
-----

``make views`` then wrote the hand-off views in the same clone in 4 minutes 45 seconds: the tile's from its final
layout and the cluster's from the ECO's, with the sign-off netlists, each corner's parasitics and the stand-alone
SDC of each mode. ``make check-handoff-sdc`` read each SDC into a fresh session with only the hand-off folder:

.. code-block:: text

   handoff_compare: tile func: 10 figures agree within 0.1 ps
   handoff_compare: tile shift: 10 figures agree within 0.1 ps
   handoff_compare: tile capture: 10 figures agree within 0.1 ps
   handoff_compare: cluster func: 10 figures agree within 0.1 ps
   handoff_compare: cluster shift: 10 figures agree within 0.1 ps
   handoff_compare: cluster capture: 10 figures agree within 0.1 ps

The ten figures are the worst setup and hold slack and the worst slack at the outputs at SS and FF, the endpoint count
and the unconstrained endpoints (none). In ``func`` the cluster reads setup +131.4 ps and hold +34.2 ps at SS, +17.7
ps hold at FF; the tile +2.4 ps setup at SS and +10.9 ps hold at FF, where sign-off, which places the reference pin
for each corner, reads +2.6 ps and +10.7 ps. The check took 3 minutes 25 seconds with two sessions at a time.

Not run in this clone: ``make check-views`` (run on the same layouts in the working build: the tile's three figures of
signoff/pending, none at the cluster), ``make try-handoff-sdc-bad`` (run in the working build, where it failed as
it must), ``make flat-boundary`` and ``make try-flat-parasitics-guard``.
