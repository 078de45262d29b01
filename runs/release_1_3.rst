Release 1.3: the low-power tile under the cluster after ECO 1, make signoff from a fresh clone
=============================================================================================

Release 1.3 is the low-power tile (tile-lp-04, runs/tile_05_power_recovery.rst) under the cluster after ECO 1
(cluster-lp-01, runs/cluster_05_low_power_tile.rst). The release run was made at commit d828fb1 in a new clone with its
build folder linked to an empty one:

.. code-block:: text

   make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release

It rebuilt release 1.2's three layouts (checked byte for byte against runs/release_1_2_layouts.sha256), the
low-power tile from RTL to GDS and its views, the cluster after ECO 1 with the new tile merged, then ran the sign-off
command with the release bars at both levels, the low-power tile's clock insertion and gate enable checks, the
floorplan check, the own checks on the cluster after ECO 1 with the new tile, the shift-workload power and IR runs and
the drop maps. 17 of 18 steps passed in 55 minutes 50 seconds of step time; the floorplan check
failed, as the review of the plan foresaw: the kept outline is 52.7% used at the floorplan (55.1% placed, 56.9%
routed) against 56% within 2 points.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``tile-final``
     - pass
     - 100 s
   * - ``tile-views``
     - pass
     - 27 s
   * - ``cluster-final``
     - pass
     - 90 s
   * - ``eco1-sources``
     - pass
     - 0 s
   * - ``eco1-synth``
     - pass
     - 3 s
   * - ``eco1-final``
     - pass
     - 16 s
   * - ``release-1.2-layouts``
     - pass
     - 3 s
   * - ``tile-low-power-final``
     - pass
     - 79 s
   * - ``tile-low-power-views``
     - pass
     - 10 s
   * - ``tile-low-power-insertion``
     - pass
     - 119 s
   * - ``cluster-low-power-final``
     - pass
     - 11 s
   * - ``tile-low-power-signoff``
     - pass
     - 663 s
   * - ``cluster-low-power-signoff``
     - pass
     - 1102 s
   * - ``tile-low-power-gate-enables``
     - pass
     - 151 s
   * - ``check-floorplan-tile-low-power``
     - FAIL
     - 3 s
   * - ``low-power-checks``
     - pass
     - 392 s
   * - ``low-power-shift-ir``
     - pass
     - 575 s
   * - ``low-power-drop-maps``
     - pass
     - 6 s

Figures of this run:

- final DEFs: tile ``01ce3a2f7363`` (equal to tile-lp-04's), cluster ``1e4c4d112159``;
- SIGNOFF PASS at the tile (28 checks; lock not applicable in a clone without the locked limits beside it) with
  6.062 mW on the FIR workload, setup +4.6 ps, hold +7.6 ps; SIGNOFF PASS at the cluster (30 checks) with 52.72 mW,
  setup +132.0 ps, hold +6.8 ps (runs/reports/tile_low_power_release.txt and cluster_low_power_release.txt);
- own checks, 70 of 70 passed: flat timing with every input of a gate timed alone, setup +12.8 ps at SS and hold
  +8.0 ps at FF, no loop, every endpoint constrained; hold difference 0.0 ps in every mode; the timer against
  sign-off at most 0.18 ps optimistic; 18 chains of 1,242 to 1,308 flops shifted with all five groups staggered,
  1,326 bits compared, no unknown bit after capture; SLVT 8.8% (tile) and 2.9% (cluster); hold buffers 0.80% and
  5.55% of cell area; every control output known within 64 cycles after reset on RTL and netlist;
- shift-workload IR: both levels pass.
