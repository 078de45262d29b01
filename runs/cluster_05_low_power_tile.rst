Cluster run lp-01: the cluster after ECO 1 with the low-power tile
=================================================================

The cluster's layout is ECO run 01's, unchanged: the DEF is copied, and only the GDS is merged again with the
low-power tile's GDS (tile-lp-04) in place of the released tile's. The tile's LEF view is the released one byte for
byte, and its mean clock insertion is within 10 ps of tile-09's at SS and FF (-8.7 ps and +3.5 ps), which was checked
before this run because the cluster's trees were balanced to the released tile's insertion.
``signoff/cluster_low_power.toml`` has the same locked limits, a ``[frozen]`` table on ECO run 01's DEF that keeps
ports, pins, pin order, outline, clock tree and placement, goals of 0 cells added, 0 moved and 0 nets rerouted, and a
power goal of 52.81 mW.

The first whole run failed ``frozen`` with "frozen.start is the final layout itself": sign-off refuses a start that
is byte for byte the final DEF, which an unchanged layout is, and the goals on cells and nets then had no figure.
OpenROAD now writes a database from the copied DEF (``flow/tile_low_power/cluster_database.tcl``), which the
configuration names beside the DEF. The second whole run, with ``--record``, compared the two and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cluster after ECO 1, release 1.2 (eco1-01)
     - With the low-power tile (cluster-lp-01)
   * - Power on the FIR workload (goal at most 52.81 mW)
     - 58.230 mW
     - 52.718 mW
   * - of it in the eight tiles, and in the cluster's own logic
     - 53.982 mW, 4.248 mW
     - 48.493 mW, 4.225 mW
   * - own logic: clock, sequential, combinational
     - 1.077, 2.414, 0.757 mW
     - 1.059, 2.414, 0.752 mW
   * - setup, hold at sign-off (tile views)
     - +131.4 ps, +6.8 ps
     - +132.0 ps, +6.8 ps
   * - IR drop on the FIR workload, VDD and VSS (limit 1.8%)
     - 1.360%, 1.170%
     - 1.244%, 1.111%
   * - SLVT share, hold buffers (own checks)
     - 2.9%, 5.55%
     - 2.9%, 5.55%
   * - cells placed at the cluster level, in all levels; cell area
     - 13,808, 151,293; 1,946.1 um2
     - 13,808, 140,661; 1,946.1 um2
   * - clock latency, skew, port skew (sign-off)
     - 451.8 ps, 37.4 ps, 11.6 ps
     - 451.8 ps, 37.4 ps, 11.6 ps
   * - cells added, moved, removed, resized; nets rerouted
     -
     - 0, 0, 0, 0; 0

Lines of the sign-off report (runs/reports/cluster_low_power_signoff.txt)::

    PASS  frozen       6 of 6 items passed, 86 s
    PASS  slack        63 of 63 items passed
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS cluster_low_power: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's own checks on the two final netlists (``make low-power-checks``): chains 1,242 to 1,308 flops, the
shift simulation passes on 18 chains and 1,326 bits with every group staggered, no unknown bit after its capture step
and 6,389 bits changed by it; SLVT 8.8% in the tile and 2.9% at the cluster; hold buffers 0.80% and 5.55%; every
control output known after reset; flat timing with no loop in any mode, shift and hold passing. Two fail:

- Flat timing in ``func`` and ``capture`` at SS reads -0.32 ps of setup inside tile r0c1, from configuration
  register ``u_config.g_pe[2].settings[51]`` to ``g_pe[2].u_pe.u_datapath.stage_3_result[0]``. The same path had +4.6
  ps in the tile's own sign-off. The threshold step after routing keeps 3 ps on every path of the tile alone, and
  flat, with the cluster's ties and its clock at the tile's pin, this path launches 70 ps after it captures, less
  45 ps of common path. A trial layout with the threshold step's margin at 10 ps (2,616 cells moved instead of
  3,165) read +10.1 ps flat in ``func`` at SS with the flow's extraction; its power was not measured to the end
  before this record, so it is not a release.
- The hold difference check finds hold up to 16.5 ps worse flat than in the tile alone, against the tile's hold
  margin of 10 ps, at ``stage_2_total[46]`` of PE 2 in tiles r0c1 and r0c3, whose hold is 77.8 ps alone and 61.3 ps
  flat. The worst flat hold is +8.0 ps in ``shift`` and +9.6 ps in ``func`` at FF, so no path fails, but the margin
  no longer covers the difference as the check asks. The released tile's difference was 0.9 ps; the low-power tile's
  gated branches differ between tiles once the cluster's ties hold some gate inputs constant, which is the likely
  cause and was not traced further.

Both are listed in signoff/pending. The cluster's sign-off is SIGNOFF PASS, but with these two own checks failing the
cluster with the low-power tile is not signed off.

Flat timing traced
------------------

Rerun on a new machine from a clean build (release 1.2's three DEFs byte for byte, tile-lp-04's DEF again, the
tile's sign-off SIGNOFF PASS with 29 checks and the cluster's with 31), then the failing endpoint timed by hand in
the router's timer with sign-off's tile netlist and parasitics and ECO run 01's flow parasitics, at SS in ``func``:

.. list-table::
   :header-rows: 1

   * - Session
     - Slack at ``g_pe[2].u_pe.u_datapath.stage_3_result[0]`` (r0c1 when flat)
   * - tile alone, the timer's default (inputs on one net timed together)
     - +26.1 ps (sign-off: +26.6 ps)
   * - flat, the timer's default
     - -0.32 ps
   * - tile alone, every input timed alone
     - +31.7 ps
   * - flat, every input timed alone
     - +31.7 ps

The clock paths are equal flat and alone (launch 245.5 ps later flat, capture 212.6 ps later with 32.9 ps more
reconvergence credit). The whole difference lies in the data path: flat, the worst path turns through ``_22303_``
(AO32x1 with one net on A2 and A3), whose A1 to Y delay reads 76.3 ps against 56.6 ps alone, with the same input
slew (27.2 ps) and load (1.96 fF); the library arc gives 53.9 ps, 56.6 ps with the 5% derate. Only the timer's
default setting for inputs on one net, in the hierarchical session, gives the longer figure. Which setting the flat
check must take so that it stays at least as pessimistic as sign-off is not settled, so the check is unchanged and
the row stays open in signoff/pending.

The hold difference's endpoint, ``g_pe[2].u_pe.u_datapath.stage_2_total[46]`` at FF in ``func``, timed the same way
by hand: +77.8 ps alone with either setting (sign-off: +77.8 ps), +77.8 ps flat with every input timed alone, and
+61.3 ps flat only with the timer's default. The 16.5 ps difference is therefore the same effect of the setting in
the hierarchical session. The checks themselves were not run again with the other setting, so both rows stay open.

Flat timing settled
-------------------

Run at commit 191c14f on the same databases (tile-lp-04's DEF ``01ce3a2f7363``; sign-off runs of this build: SIGNOFF
PASS at the tile with 29 checks and at the cluster with 31), in the router's timer, SS for setup and FF for hold.

What the default does. The same failing path was timed in each of the eight tile copies of one flat session, with
one netlist and one parasitics file for all eight:

.. list-table::
   :header-rows: 1

   * - Tile copies
     - ``_22303_`` A1 to Y
     - Slack at ``g_pe[2].u_pe.u_datapath.stage_3_result[0]`` through that arc
   * - r0c0, r0c2, r1c1, r1c2, r1c3, and the tile alone
     - 56.62 ps
     - +26.05 ps
   * - r0c1
     - 76.29 ps
     - -0.32 ps
   * - r0c3, r1c0
     - 76.29 ps
     - +5.65 ps

A1 carries a signal of its own (net ``_07947_``; A2 and A3 share ``_07756_``), and the A2 and A3 arcs read the same
in every copy (77.16 ps and 80.83 ps). Widening the clock's arrival window of the tile alone by 50 ps (source latency
of 220 ps early and 270 ps late) left the arc at 56.62 ps. So, under the default, identical copies with identical
parasitics read a 19.7 ps longer arc on an input outside the group of inputs that carry one signal, in three of eight
places; that is not the tile's timing. Correction to the section above: its +31.7 ps was a path through that arc, not
the endpoint's worst. With every input timed alone the endpoint reads +26.76 ps alone, against sign-off's +26.65 ps;
with the default it reads +20.97 ps alone.

Which setting agrees with sign-off. ``make check-timer-inputs`` (new; in ``make low-power-checks``) times the tile
alone on sign-off's netlist and parasitics with the flat checks' setting and compares every register endpoint that
sign-off's timing report lists:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Endpoints
     - Every input alone: most optimistic, most pessimistic against sign-off
     - The default (run by hand, func only)
   * - func, SS setup
     - 5,303
     - +0.18 ps, -2.12 ps
     - +0.18 ps, -16.09 ps
   * - func, FF hold
     - 5,303
     - +0.14 ps, -1.03 ps
     - +0.14 ps, -20.72 ps (``stage_2_total[46]`` of PE 0)
   * - shift, SS setup and FF hold
     - 7,993
     - +0.17 ps, -2.14 ps; +0.14 ps, -1.05 ps
     -
   * - capture, SS setup and FF hold
     - 5,303
     - +0.18 ps, -2.12 ps; +0.14 ps, -1.03 ps
     -

The check fails where the timer reads more than 0.5 ps more optimistic than sign-off (its bad case, a typed-in
endpoint 5 ps optimistic, fails). Timing every input alone thus keeps the flat checks within 0.18 ps of sign-off on
the optimistic side, and the default was up to 20.7 ps more pessimistic than sign-off on the tile alone.

The fix. Release 1.3's flat timing and hold difference checks source the same timer hook as the low-power tile's
views (commit 112d021); release 1.2's checks keep the default and stand as run. Results on cluster-lp-01:

.. list-table::
   :header-rows: 1

   * - Check
     - Default (before)
     - Every input alone
   * - flat setup, func and capture, SS
     - -0.32 ps
     - +12.8 ps
   * - flat hold, FF (func, capture; shift)
     - +8.0 ps worst
     - +9.6 ps; +8.0 ps
   * - flat hold, SS (func, capture; shift)
     -
     - +33.2 ps; +29.0 ps
   * - loops, unconstrained endpoints
     - none
     - none
   * - hold difference, flat against alone, FF, every mode
     - 16.5 ps against the 10 ps margin
     - 0.0 ps (42,408, 63,936 and 42,400 endpoints)

Weakness, listed: the comparison with sign-off covers the endpoints that sign-off's report lists (5,303 of 19,073
timed endpoints in func), not every endpoint, and it is made on the tile alone; inside the cluster only the flat run
itself is available. ``make flat-boundary`` with the new setting gives at least 164.7 ps of setup at SS and 48.4 ps
of hold at FF by class in func (164.4 ps and 48.4 ps with the default).
