Tile runs lp-01 to lp-04: power recovery in the released outline
================================================================

The low-power tile is the frozen tile RTL, synthesized with clock gates on its enable registers and laid out in the
released tile's outline and pins (``flow/tile_low_power``, ``signoff/tile_low_power.toml``). The goal is 6.07 mW on
the FIR workload, 10% below tile-09's 6.7477 mW, with everything else that release 1.2 meets. The breakdown that
chose the fixes is runs/power_01_breakdown.rst. Each layout run is the whole flow from synthesis, 2.5 to 3.5 minutes
on 4 threads; sign-off takes about 27 minutes.

Synthesis and its constraints
-----------------------------

With the tile's own constraints synthesis inferred no gate at all ("no enable can be taken"): it reads the
side-input bound, a ``set_max_delay`` through the side inputs to every register data pin, as an exception on every
enable. A first probe without the bound gated 1,471 bits but left the crossbar paths at the slack of a whole period
less the input delay, and the routed tile missed setup by 33 ps on 383 endpoints, which the route ECO could not
repair. The variant's synthesis constraints (``constraints/tile_synth_gating.sdc``) therefore move the bound into
the side inputs' delay (791 ps, which leaves a register the same 350 ps), lower the side outputs' delay by as much so
that a feed-through keeps 376 ps, and restate the register-to-output bound with it. A second probe with these
constraints reached -1.9 ps after the route ECO, and the first run kept 5 ps of setup in hand through the repairs
before routing.

The gates take ``scan_en`` as their test enable, moved there after the floorplan (``scan_swap.tcl``), and 64 bits
at most share a gate, behind which the tree builder builds the tree. Layout and sign-off read the tile's own
constraints, with the side-input bound extended to the gates' enable pins from run lp-03 on.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, hold at sign-off
     - Power (mW)
     - Insertion at SS, FF against tile-09
     - Outcome
   * - lp-01
     - 61 gates on 1,471 bits: accumulators, firing counts, operand buffers, datapath stages, ring node words
     - +5.3 ps, +10.4 ps
     - 6.233
     - -29.1 ps, -13.9 ps
     - goal missed by 0.163 mW, insertion outside 10 ps
   * - lp-02
     - two BUFx16f after the clock port; cells with 20 ps of slack or more moved one threshold up after the route ECO
       (2,227 cells)
     - +5.3 ps, +9.9 ps
     - 6.203
     - not measured (a probe with the same buffers: +2.0 ps, +7.6 ps)
     - goal missed by 0.133 mW
   * - lp-03
     - the output buffers' spare entries gated as well (71 gates on 1,631 bits), the bound extended to the enables
     - not run
     - 6.036 without the threshold step (power alone, a probe)
     - +15.5 ps, +18.5 ps
     - insertion outside 10 ps, sign-off stopped
   * - lp-04
     - one BUFx6f after the clock port in place of the two BUFx16f; 3,165 cells one threshold up
     - +4.6 ps, +7.6 ps
     - 6.062
     - -8.7 ps, +3.5 ps
     - SIGNOFF PASS, 28 checks, both goals met

Between lp-01 and lp-02 the flow's own power recovery was tried at global route. Through the flow's variable it
stopped on a power report that needs a scene with two corners loaded, and as a hook the repair changed no cell, so
the threshold step became a script of its own (``threshold_recovery.tcl``): cells with setup slack to spare move one
flavour up, 40 at a time, most slack first, and the swaps on any path that then misses 3 ps are taken back, worst
path first. A flavour swap keeps the footprint and pins, so no net is routed again. It saved about 0.03 mW in lp-02,
less than the breakdown's estimate, because most of the LVT and SLVT cells lie on paths within 20 ps of the clock.
Gating the output buffers' spares saved 0.17 mW, as the breakdown expected; their enables take the neighbour's
ready, so from lp-03 on the tile's constraints in each mode carry the side-input bound to every gate's enable pin as
well, and the gate-enable check (``make tile-low-power-gate-enables``) finds 10 of 77 enables reached from a side
input, all bounded, worst slack 13.0 ps in ``func`` and ``capture`` on lp-04.

The tree behind the gates is shallower than the released tree, so its insertion moves with every change of gates.
The cluster's trees were balanced to the released tile's insertion, and the buffer after the clock port is chosen so
that the mean insertion stays within 10 ps of tile-09's at SS and FF (``make tile-low-power-insertion``).

Released tile against lp-04
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-09
     - lp-04
   * - Power on the FIR workload, total
     - 6.748 mW
     - 6.062 mW (-10.2%)
   * - clock, sequential, combinational (sign-off's groups)
     - 0.750, 2.891, 3.106 mW
     - 0.816, 2.355, 2.891 mW
   * - internal, switching, leakage
     - 4.022, 2.687, 0.039 mW
     - 3.470, 2.561, 0.030 mW
   * - clock buffers: cells and power; clock gates
     - 80 buffers, 0.748 mW; 6 gates, 0.002 mW
     - 43 buffers, 0.368 mW; 77 gates, 0.447 mW
   * - flops behind a gate; clocked in a cycle; taking a new value
     - 692; 1,921; 567
     - 2,323; 1,320; 567
   * - setup, hold (worst over modes and corners)
     - +2.6 ps, +10.7 ps
     - +4.6 ps, +7.6 ps
   * - IR drop on the FIR workload, VDD and VSS (limit 0.6%)
     - 0.069%, 0.070%
     - 0.125%, 0.121%
   * - cells synthesized, placed; cell area
     - 17,758, 19,694; 2,780.1 um2
     - 16,429, 18,504; 2,655.5 um2
   * - utilization at the floorplan, routed
     - 56.0%, 59.6%
     - 52.7%, 56.9%
   * - clock insertion (mean at the registers, SS and FF, flow extraction)
     - 207.9 ps, 109.3 ps
     - 199.2 ps, 112.8 ps
   * - clock skew, port skew (sign-off)
     - 17.8 ps, 10.0 ps
     - 11.3 ps, 6.8 ps
   * - equivalence, RTL check (sign-off)
     - pass
     - pass, the gates proved as enables

Lines of the sign-off report (runs/reports/tile_low_power_signoff.txt)::

    PASS  frozen       4 of 4 items passed, 185 s
    PASS  slack        45 of 45 items passed, 354 s
    PASS  equiv        5 of 5 items passed, 447 s
    PASS  rtl          6 of 6 items passed, 1247 s
    PASS  power        3 of 3 items passed, 1575 s
    PASS  ir           2 of 2 items passed, 1607 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS tile_low_power: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The power goal is met with 0.008 mW to spare, so any later change to the tile's layout must be judged against it
again. The floorplan check fails on the utilization at the floorplan, 52.7% against the band of 56% within 2
points, because the outline was kept for a smaller netlist (listed in signoff/pending). The LEF view equals the
released one byte for byte.

Not run: lp-01 ran on 8 threads and was not repeated on the 4 that the release pins, and lp-02's insertion
was not measured.
