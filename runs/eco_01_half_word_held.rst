ECO run 01: status bit 2 reports a held half word
================================================

Node 0's status bit 2 was driven by ``clear``, which no read can return as 1, while the interface listed the bit as
unused. After a stop, software could not tell a splitter that keeps a high half or a packer that keeps a low half
(which needs a flush) from tokens still draining (which need only time). ECO 1 makes bit 2 the OR of the splitters'
and packers' registered busy state, which the array idle already reads. The RTL, model and bench changes are
``eco/eco1.patch``, which ``make eco1-sources`` applies to a copy of the sources in ``build/eco1/src``, and the change
to the released routed cluster (cluster-06, DEF ``cbe4b6961eff``) is ``eco/eco1.tcl``. The frozen sources and scripts
are unchanged.

Change
------

The script found the old source of bit 2 and the four idle flops by tracing the netlist from the registers by name:

.. code-block:: text

   eco1: status bit 2 enters _11242_/B3 on net285, inverted 1
   eco1: u_ingress_0.u_splitter idle taken from net3357 at _17016_, inverted 1
   eco1: u_ingress_1.u_splitter idle taken from net3239 at _17016_, inverted 1
   eco1: u_egress_0.u_packer idle taken from _02469_ at _17016_, inverted 1
   eco1: u_egress_1.u_packer idle taken from net321 at _17016_, inverted 1
   eco1: removed 0 cells:
   eco1: 2 fill cells removed under the new gates
   eco1: placed eco1_half_word_held_gate OR4x1_ASAP7_75t_R at 162.972 7.29 MX, 1.836 um from _17016_
   eco1: placed eco1_half_word_held_inverter INVx1_ASAP7_75t_R at 163.35 7.29 MX, 1.836 um from _17016_
   eco1: nets rerouted 7: net3357 net3239 _02469_ net321 eco1_half_word_held eco1_half_word_held_n net285

``_11242_`` is an ``OA332x1`` in the read multiplexer of ``reply_data[2]`` and reaches no other register. Its input
``B3`` took ``clear`` inverted (the flop's ``QN`` through a buffer), so it now takes the inverse of half word held:
an ``OR4x1`` of the four idle flops' ``QN`` nets as they arrive at ``_17016_`` (the array idle's ``OR5x1``), and an
``INVx1``. No cell lost its last load, so none was removed.

The first placement let detailed placement find sites for the two gates. The router then moved a piece of the clock
net ``clknet_leaf_28__03749_`` (0.8 um of M2 over the new ``OR4x1``), so eight nets were rerouted against the seven
planned. The script now looks for the nearest run of fill cells over which no other net has an M2 wire, removes the
two fill cells under the gates and places them there. The router then met no violation in its first pass and changed
exactly the seven planned nets. A comparison by hand of the NETS sections of both DEFs found no other difference. The run,
from the released database to the final report and GDS, takes about 30 seconds.

Sign-off
--------

``signoff run signoff/cluster_eco1.toml -j 8 --record`` on the ECO's layout, with the patched copy's RTL and bench
and the patched RTL synthesized afresh as ``files.synth``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  rtl          6 of 6 items passed, 432 s
   PASS  slack        63 of 63 items passed, 360 s
   PASS  ir           2 of 2 items passed, 796 s
   PASS  gatesim      24 of 24 items passed, 997 s
   PASS  goals        5 of 5 items passed, 0 s
           pass cells_added: 2 (at most 2)
           pass cells_moved: 0 (at most 0)
           pass nets_rerouted: 7 (at most 7)
   SIGNOFF PASS cluster_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals are the targets of the planned change. The first placement's trial run of the frozen check had given
``cells_added=2 cells_moved=0 nets_rerouted=8``. The ``[frozen]`` table keeps ports, pins, pin order, outline, clock tree and placement, all with 0 changes.
The bench, coverage, gate simulation and mutants ran on the first version of the patched bench. The final one adds
the odd token count at packer 1 and the refused run start. It passed design, bench and coverage on its own afterwards
(``build/signoff-runs/eco1-bench-final``), and the release run ran every check on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-06 (release 1.1)
     - after ECO 1
   * - Setup, hold with the tiles' views
     - +131.5 ps, +6.9 ps
     - +131.4 ps, +6.8 ps
   * - Setup through the new gates, placement estimate
     -
     - +128.2 ps
   * - Flat setup, hold (own check)
     - +20.9 ps, +8.1 ps
     - +20.9 ps, +8.0 ps
   * - Power on the FIR workload
     - 58.23 mW
     - 58.23 mW
   * - IR drop on the FIR workload, VDD and VSS
     - 1.360%, 1.170%
     - 1.360%, 1.170%
   * - IR drop on the shift workload, VDD and VSS
     - 0.357%, 0.293%
     - 0.357%, 0.293%
   * - Own cell area, wire length
     - 1,945.9 um2, 90,128 um
     - 1,946.1 um2, 90,222 um

The own checks passed on the ECO's netlist with the frozen tile (``make eco1-checks``): chains, the shift simulation
of all 18 chains with the five groups staggered (1,326 bits), SLVT 13.0% and 2.9%, hold buffers 0.27% and 5.55%, the
clock figures, flat timing in every mode at SS and FF with no loop and every endpoint constrained, the hold
difference (0.9 ps against the 10 ps margin) and the four-state check after reset on the patched RTL and on the
netlists. The shift workload's power and IR ran as ``make eco1-shift-ir``.

Not checked: the mutant draw holds no mutant of the new logic, and the bench keeps a whole word at a splitter, never
the high half alone (specification, Verification plan).
