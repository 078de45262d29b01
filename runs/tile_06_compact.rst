Tile run c-01: the low-power tile in an outline sized at 56%
============================================================

The compact tile is the low-power tile's netlist, its synthesis and constraints unchanged, laid out in an outline of
its own (``flow/tile_compact``, ``signoff/tile_compact.toml``). The tile's floorplan rule, run on that netlist,
printed::

    tile floorplan: cell area 2450.5 um2 after scan swap, core 66.42 um, die 68.58 um

so the die is 68.58 um square (4,703.2 um2, against the goal of at most 4,710 um2) and the core 66.42 um. The pins
come from the released pin script unchanged, the grid, placement, route ECO and threshold step are the low-power
tile's, and the configuration's ``[frozen]`` table holds the ports and the order of the pins along each edge to the
low-power tile's. The cluster's trees are built again for this tile, so the buffer that tile-lp-04 put after the
clock port to match the released tile's insertion is left out. The whole flow took under two minutes on 4 threads and
the sign-off run 11 minutes on 8.

Global route left 41 tracks of overflow (tile-lp-04: 9), all in the switch box's middle, the tightest bin at 108% of
what detailed routing can fill and 0.9% of the die above 100%. Detailed routing ended with no violation. The route ECO
took setup from +9.7 ps to the threshold step, which moved 2,544 cells one flavour up and left +3.0 ps in the flow's
extraction. The sign-off run, with ``--record``, gave SIGNOFF PASS with both goals met.

tile-lp-04 against tile-c-01
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-lp-04 (release 1.3)
     - tile-c-01 (release 2.0)
   * - die, core
     - 70.74 um square (5,004.2 um2), core 68.58 um (4,703.2 um2)
     - 68.58 um square (4,703.2 um2), core 66.42 um (4,411.6 um2)
   * - utilization at the floorplan, placed, routed (sign-off)
     - 52.7%, 55.1%, 56.9%
     - 56.2%, 58.7%, 60.1%
   * - cells synthesized, placed; cell area
     - 16,429, 18,504; 2,655.5 um2
     - 16,429, 18,266; 2,628.3 um2
   * - power on the FIR workload (goal at most 6.07 mW)
     - 6.062 mW
     - 6.024 mW
   * - clock, sequential, combinational (sign-off's groups)
     - 0.816, 2.355, 2.891 mW
     - 0.809, 2.359, 2.856 mW
   * - internal, switching, leakage
     - 3.470, 2.561, 0.030 mW
     - 3.449, 2.548, 0.027 mW
   * - setup, hold (worst over modes, SS and FF)
     - +4.6 ps, +7.6 ps
     - +1.4 ps, +7.3 ps
   * - IR drop, FIR workload, VDD and VSS (limit 0.6%)
     - 0.125%, 0.121%
     - 0.140%, 0.127%
   * - IR drop, shift workload, worst rail
     - 0.016% at 1.49 mW
     - 0.021% at 1.48 mW
   * - SLVT share, hold buffers (own checks)
     - 8.8%, 0.80%
     - 8.7%, 0.78%
   * - clock insertion at the registers, SS (min, mean, max; own check on sign-off's parasitics)
     - 193.1, 197.4, 205.4 ps
     - 169.0, 182.3, 189.4 ps
   * - clock skew, port skew (sign-off)
     - 11.3 ps, 6.8 ps
     - 16.9 ps, 11.6 ps
   * - wire length (sign-off)
     - 105,062 um
     - 105,219 um
   * - chains
     - 4 chains of 653 and 654 flops
     - 4 chains of 653 and 654 flops

Lines of the sign-off report (runs/reports/tile_compact_signoff.txt)::

    PASS  frozen       2 of 2 items passed, 52 s
    PASS  slack        45 of 45 items passed, 132 s
    PASS  rtl          6 of 6 items passed, 548 s
    PASS  power        3 of 3 items passed, 550 s
    PASS  ir           2 of 2 items passed, 570 s
    PASS  drc          3 of 3 items passed, 588 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS tile_compact: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The own checks on this tile pass: the floorplan and scan check (56.2% at the floorplan, every side pin facing its
partner, chains within 0.2% of each other), the gate-enable check (10 of 77 enables reached from a side input, all
bounded, worst slack 7.6 ps in ``func`` and ``capture``), and the equivalence proof of the placed netlist against the
RTL (172 output compare points, registers not paired, exit 0).

The setup margin at sign-off is smaller than tile-lp-04's, +1.4 ps against +4.6 ps. The worst path is the
side-input bound (765 ps) from ``w_out_ready[0]`` through the fork's ready into PE 0's result buffer, in ``func`` and
``capture`` at SS. Its launch counts from the reference register's late clock arrival (183.2 ps, behind a
configuration clock gate) and its capture from a register that the tree reaches at 151.0 ps. The threshold step
keeps 3 ps in the flow's extraction, and sign-off reads 1.6 ps less.

The timer check (``check-timer-inputs``) first failed on this tile: the router's timer read a side-input path 1.91 ps
more optimistic than sign-off. The delays agree. The tile's constraints count the port delays from the register clock
pin nearest the mean clock arrival, and here two registers lie 0.02 ps apart in their mean arrival and 1.8 ps apart
in their late arrival, so the two timers took different reference pins. The check now takes sign-off's reference pin
from its effective constraints of the same mode and corner (``scripts/hold_endpoints.tcl``), and then finds the timer
at most 0.30 ps more optimistic and 0.41 ps more pessimistic than sign-off over 5,303 to 7,993 endpoints a mode. The
tile's sign-off is unaffected, since it resolves the pin itself.
