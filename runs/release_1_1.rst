Release 1.1: make signoff from a fresh clone, every step passing
================================================================

Release 1.0 (runs/release_1_0.rst) gave SIGNOFF PASS at both levels, but its shift simulation stopped for a missing
folder in the fresh clone. The check now makes its folder (commit 5c15e4b), and the release run was repeated at
commit 2b0e043 in a new clone with its build folder linked to an empty one:

.. code-block:: text

   make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release

It rebuilt both levels from RTL to GDS, ran the sign-off command at the tile and the cluster with the release bars,
the project's own checks, the shift-workload power and IR runs at both levels and the drop maps, and passed every
step in 102 minutes 37 seconds (8 passed, 0 failed).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``tile-final``
     - pass
     - 185 s
   * - ``tile-views``
     - pass
     - 42 s
   * - ``cluster-final``
     - pass
     - 170 s
   * - ``tile-signoff``
     - pass, SIGNOFF PASS with the release bars
     - 1,344 s
   * - ``cluster-signoff``
     - pass, SIGNOFF PASS with the release bars
     - 2,379 s
   * - ``checks``
     - pass, every own check
     - 891 s
   * - ``shift-ir``
     - pass
     - 1,139 s
   * - ``drop-maps``
     - pass
     - 6 s

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The final DEFs are again byte for byte those of tile-09 and cluster-06 (SHA-256 ``c261615b3b64`` and
``cbe4b6961eff``), and the sign-off figures are the same: the tile setup +2.6 ps, hold +10.7 ps, 6.75 mW, the cluster
with the tiles' views setup +131.5 ps, hold +6.9 ps, 58.23 mW.

The own checks in the ``checks`` step all passed: the floorplan and scan targets (14 and 12 items), the chains (18
chains, 1,242 to 1,308 flops), the shift simulation, the threshold shares (SLVT 13.0% and 2.9%), the hold buffers
(0.27% and 5.55% of cell area), the clock figures, flat timing in all three modes, the hold difference and the
four-state check after reset on the RTL and the final netlists.

.. code-block:: text

   shift: pass 18 chains, 1326 bits compared, longest chain 1308, no X after capture, 7691 bits changed by it
   flat_timing: func: no combinational loop
   FIGURE flat_setup_slack_func_ss_ps 20.9
   FIGURE flat_hold_slack_shift_ff_ps 8.1
   flat_timing: shift: scan_en reaches 23388 scan flops by 1219.78 ps (u_ingress_1.u_fifo.storage[425]$_DFFE_PP_/SE)
   FIGURE flat_capture_wait_margin_ps 27083.2
   hold_difference: pass, the 10.0 ps margin covers 0.9 ps
   reset_x: pass every control output known in 64 cycles after reset

Not part of ``make signoff`` and not run in this clone: ``make check-views``, whose Liberty half still differs on four
figures (views run 01, signoff/pending), ``make flat-boundary``, ``make try-flat-parasitics-guard`` and CI.

Second run, at commit 4c86f44
-----------------------------

Later commits changed the Liberty view check, documents and one comment in the tile's strap gate script, which the
flow reads after the clock tree. The release run was repeated once more in another fresh clone at commit 4c86f44, in
103 minutes 7 seconds, and passed every step again (8 passed, 0 failed) with the same layouts (SHA-256
``c261615b3b64`` and ``cbe4b6961eff``), the same sign-off lines, the same own-check figures and drop maps equal byte
for byte to those in runs/drop_maps. runs/reports holds its sign-off lines.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``tile-final``
     - pass
     - 216 s
   * - ``tile-views``
     - pass
     - 45 s
   * - ``cluster-final``
     - pass
     - 174 s
   * - ``tile-signoff``
     - pass, SIGNOFF PASS with the release bars (28 checks)
     - 1,392 s
   * - ``cluster-signoff``
     - pass, SIGNOFF PASS with the release bars (30 checks)
     - 2,403 s
   * - ``checks``
     - pass, every own check
     - 918 s
   * - ``shift-ir``
     - pass
     - 1,030 s
   * - ``drop-maps``
     - pass
     - 7 s

In the same clone ``make views`` then wrote the hand-off views in 13 seconds, and ``make check-views`` ran in 3
minutes: the LEF half passed at both levels (11 items each), and the Liberty half gave the four figures of views run 01
and no others.
