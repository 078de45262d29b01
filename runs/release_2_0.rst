Release 2.0: the compact derivative, make signoff from a fresh clone
====================================================================

Release 2.0 is the compact tile (tile-c-01, runs/tile_06_compact.rst) under the compact cluster (cluster-c-01,
runs/cluster_06_compact.rst). The release run was made at commit 98ec022 in a new clone with its build folder linked
to an empty one:

.. code-block:: text

   make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release

It rebuilt every layout from the sources: release 1.2's three DEFs and release 1.3's two came out byte for byte
(runs/release_1_2_layouts.sha256 and runs/release_1_3_layouts.sha256), and the compact tile's and cluster's DEFs
equal those of tile-c-01 and cluster-c-01 (``f2c20a1a6f16`` and ``4c055396a7b6``). It then ran the sign-off command
with the release bars at both levels, the gate-enable check, the floorplan and scan check of both placed levels with
the bands' floors, the own checks on the two final netlists, IR at the second bump phase on the FIR workload and at
both phases on the shift workload, the drop maps with each band's worst drop, and the views with their checks. All
22 steps passed in 74 minutes 24 seconds of step time.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``tile-final``
     - pass
     - 84 s
   * - ``tile-views``
     - pass
     - 15 s
   * - ``cluster-final``
     - pass
     - 73 s
   * - ``eco1-sources``
     - pass
     - 0 s
   * - ``eco1-synth``
     - pass
     - 2 s
   * - ``eco1-final``
     - pass
     - 14 s
   * - ``release-1.2-layouts``
     - pass
     - 3 s
   * - ``tile-low-power-final``
     - pass
     - 79 s
   * - ``tile-low-power-views``
     - pass
     - 13 s
   * - ``cluster-low-power-final``
     - pass
     - 10 s
   * - ``release-1.3-layouts``
     - pass
     - 1 s
   * - ``tile-compact-final``
     - pass
     - 82 s
   * - ``tile-compact-views``
     - pass
     - 11 s
   * - ``cluster-compact-final``
     - pass
     - 69 s
   * - ``tile-compact-signoff``
     - pass
     - 684 s
   * - ``cluster-compact-signoff``
     - pass
     - 1270 s
   * - ``tile-compact-gate-enables``
     - pass
     - 165 s
   * - ``check-floorplan-compact``
     - pass
     - 5 s
   * - ``compact-checks``
     - pass
     - 401 s
   * - ``compact-ir-phases``
     - pass
     - 919 s
   * - ``compact-drop-maps``
     - pass
     - 8 s
   * - ``handoff-checks``
     - pass
     - 556 s

Lines of the sign-off reports (runs/reports/tile_compact_release.txt and runs/reports/cluster_compact_release.txt)::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tile_compact: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cluster_compact: 31 passed; not applicable: antenna, rebuilt, faults

Every figure of the records came out the same: the tile at 6.0243 mW with setup +1.4 ps and hold +7.3 ps, the
cluster at 52.591 mW with setup +133.1 ps and hold +9.2 ps, flat setup +13.5 ps and hold +7.3 ps, SLVT 8.7% and
2.5%, hold buffers 0.78% and 7.45%, the shift simulation on 18 chains and 1,326 bits, the timer check within 0.5 ps
in every mode, the worst band drop 1.316% (FIR, phase 1), 614 tile and 312 cluster view figures per corner with none
beyond tolerance, and all twelve stand-alone constraint sets within 0.1 ps.

Not in this run: the DRC seeds beyond the sign-off draws (``make compact-drc-seeds``, run apart, see the README),
release 1.3's and 1.2's sign-offs (``make signoff-release-1.3``, ``make signoff-release-1.2``), and the regeneration of
the scan and integration tables, which are committed files.
