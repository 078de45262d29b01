Cluster run 02: closure with the tile's views
=============================================

The cluster flow had read a saved copy of the synthesized netlist since its first run: the flow's option that keeps it
from remaking synthesis also hid that the netlist was newer. Every layout of cluster run 01 therefore predated the
reset synchronizer's kit-cell bypass. The floorplan stage now takes the netlist anew.

Changes, each for a cause that a report showed:

* The reset bypass survives as three kit AO22 cells with their inverters, and case analysis on ``test_mode`` cuts the
  raw resets in func. The reset crossing passes, and the shift-mode crossing entry and the ``scan_clk_0`` to ``clk``
  exception, which then matched nothing but the ports' own bounds, were removed.
* ``scan_in`` is held at 0 by case analysis in func and capture, where no chain shifts, so the hold buffers that the
  shift mode needs on the tiles' scan inputs no longer count in functional setup.
* The ring-crossing bound had applied to the clock-referenced budget of the ring ports too, which read -13 ps of setup
  and held hold repair back. The ring ports' cross-clock budgets are false paths in both directions, and hold at the
  ring inputs is repaired 30 ps early, because in capture the ring side's clock arrives about 35 ps after the mean.
* A group 0 chain ended on a ring-side flop, which made an unlisted crossing (``line_valid[15]`` on ``ring_clk`` to
  ``scan_out[16]`` on ``clk``); the stitching no longer ends a chain in the ring side.
* Timing repair had removed the input buffer on ``m0_axis_tready``, which failed the port-buffer check; buffer removal
  is now off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01 (old netlist)
     - Run 02
   * - Setup WNS
     - -47.8 ps (func SS, ``rst_n`` to ``s1_axis_tready``)
     - +96.9 ps (func and capture SS, ``u_tile_r1c2/e_out_valid[1]`` to ``u_egress_1.u_fifo.level[2]``)
   * - Setup TNS
     - -174.5 ps (func SS)
     - 0
   * - Hold WNS
     - -3.8 ps (capture FF, ``ring_in_valid``)
     - +5.2 ps (shift FF, ``scan_in[17]`` into the ring side)
   * - Hold buffers
     - 1,183 (5.2% of cell area)
     - 1,381 (5.73%)
   * - SLVT
     - 5.3% of cells
     - 3.1%
   * - Global-route overflow, router violations
     - not recorded, 0
     - 6 tracks on 6 edges, 0
   * - Cell area (placed cells)
     - 1,904.3 um2
     - 1,974.9 um2 (14,232 cells)
   * - IR drop on the FIR workload
     - not run
     - 1.29% VDD, 1.31% VSS (limit 1.8%)

Sign-off's layout and timing groups passed 14 of 14 checks, and power, IR, DRC, LVS, levels, gate simulation,
equivalence and RTL comparison passed 8 of 8 (DRC on 119 of 595 windows, with 102,751 markers only in the 16 rules that
stock blocks also break). Clock skew is 40 ps and clock slew 39.5 ps at the typical corner.
