Power 01: where the released tile's power goes
==============================================

The released tile (tile-09) draws 6.748 mW on the FIR workload, by sign-off's power check at the typical corner
with the activity of the workload's steady state (28,383 to 34,686 ns of the cluster testbench, tile r0c0). The
figures below come from that run's ``power/instances.tsv``, ``layout/final.v`` and ``activity/activity.tcl``,
read by ``scripts/power_breakdown.py`` (``python3 scripts/power_breakdown.py INSTANCES NETLIST ACTIVITY --synth
build/tile/synth.v``). Logic cells are given to the unit of the registers and ports that they feed, shared equally
where they feed several. This record was written before the first layout of the low-power tile.

By group
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - Flops
     - 2,613
     - 2.554
     - 0.335
     - 0.002
     - 2.891
   * - Clock buffers
     - 80
     - 0.205
     - 0.543
     - 0.000
     - 0.748
   * - Clock gates
     - 6
     - 0.002
     - 0.000
     - 0.000
     - 0.002
   * - Logic
     - 16,995
     - 1.261
     - 1.808
     - 0.037
     - 3.106
   * - Tile
     -
     - 4.022
     - 2.687
     - 0.039
     - 6.748

Sign-off's own groups agree: clock 0.750 mW, sequential 2.891 mW, combinational 3.106 mW. The flops take 43% of
the tile, nearly all of it internal power at their clock pins, and the clock buffers another 11%, three quarters of
that in switching the flops' clock pins and the tree's wires.

By unit
-------

.. list-table::
   :header-rows: 1

   * - Unit (five PEs summed)
     - mW
     - Share
   * - Adder, accumulate and saturation stages
     - 1.477
     - 21.9%
   * - Multipliers
     - 1.199
     - 17.8%
   * - Operand buffers
     - 1.074
     - 15.9%
   * - Output buffers
     - 0.753
     - 11.2%
   * - Pipeline control, delay and forward stages
     - 0.752
     - 11.1%
   * - Clock tree and gates
     - 0.750
     - 11.1%
   * - Accumulators
     - 0.405
     - 6.0%
   * - Switch box
     - 0.177
     - 2.6%
   * - Tile control, ring node and configuration
     - 0.161
     - 2.4%

All five PEs are busy on this workload (0.95 to 1.07 mW each), so no PE is idle as a whole.

Registers on the workload
-------------------------

Of the 2,613 flops, 692 (26.5%) sit behind the six configuration clock gates, which were never open in the measured
window, so 1,921 flops are clocked in a cycle and 567 of them take a new value. The datapath registers change in
nearly half their bits every cycle (random samples), while these families never change:

.. list-table::
   :header-rows: 1

   * - Register family (five PEs)
     - Bits
     - Flop power (mW)
     - Enable
   * - Accumulators
     - 200
     - 0.205
     - ``advance`` and a valid stage 1 in a MAC, low in a FIR tap
   * - Operand buffers' spare entries
     - 160
     - 0.164
     - the PE's own fire, low while the stream flows
   * - Output buffers' spare entries
     - 160
     - 0.164
     - the neighbour's ready through the crossbar
   * - Firing counts
     - 40
     - 0.041
     - fire in a MAC
   * - Ring node words
     - 24
     - 0.024
     - a ring frame for this node
   * - Switch box taken flags
     - 18
     - 0.020
     - a fork branch's ready and valid

The other enable registers (stage registers, delay, operand head entries, 1,050 bits) load every cycle, and their
hold multiplexers draw 0.19 mW.

Layout resized or changed the flavour of 6,287 cells of the synthesized netlist, which draw 1.068 mW, and added
2,373 cells outside the clock tree (port, repair and hold buffers), which draw 0.643 mW.

Candidate fixes and what the breakdown supports
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Fix
     - Saving that the breakdown supports
   * - Clock gates inferred by synthesis on every enable register whose enable comes from inside the PE or the ring
       node: accumulators, firing counts, operand spares, ring node words, and the registers that load every cycle
     - 0.434 mW of flop power on the idle families, about 0.09 mW of clock-tree load (0.21 uW a sink), and the hold
       multiplexers of the busy families (0.19 mW), less the gates' own clock power (about 2 uW a gate, 0.12 mW for
       60 gates): about 0.59 mW (8.7%)
   * - Output buffers' spare entries and the taken flags
     - 0.18 mW at most, not taken: their enables come from the neighbour's ready on the tile's worst path family
       (+2.6 ps at SS), and a gate would end those paths at its enable pin, whose clock arrives earlier
   * - A clock tree built for power
     - the free tree loses the gated flops' pins, which the first row counts; the tree's insertion must stay within
       10 ps of 179 ps for the cluster, so no further saving is claimed
   * - Downsizing and higher thresholds where slack allows
     - leakage is 0.039 mW in all at the typical corner, so threshold swaps buy at most 0.6%. Downsizing the cells
       that layout upsized could save some of their 1.07 mW of internal and switching power; about 0.1 mW is
       plausible, and no figure is proved
   * - Placement that shortens the busiest nets
     - switching is 2.69 mW, most of it on datapath nets that toggle 0.4 to 0.5 times a cycle; the breakdown gives no
       wire share, so no saving is claimed

The fixes that the breakdown supports add up to about 0.59 mW, or 0.69 mW with the downsizing estimate, against
the 0.678 mW that the goal needs (6.07 mW). The sum falls short of 10% unless the downsizing estimate holds, so the
first run takes the clock gates and judges the rest from its own breakdown.
