Tile run 03: first whole sign-off
=================================

A whole sign-off run of the tile (run on the layout of tile run 02) passed 25 checks and failed two:

.. code-block:: text

   FAIL  crossings    4 of 6 items passed, 373 s
           fail unlisted/func: 6012 crossings with no [[crossing]] entry: e_in_data[25] (asynchronous) to
           g_pe[4].u_pe.u_operand_b.spare_data[9] (clk), ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tile: run once with --record, and commit it

The constraints bounded the side inputs' share with ``set_max_delay -from`` the side input ports, and the crossings
check takes an input that a maximum delay frees from its clock as asynchronous. The bound now names the ports with
``-through``: the 350 ps share is unchanged (the worst path, ``w_in_data[10]`` into
``g_pe[1].u_pe.u_operand_a.head_data[10]``, still has +19.2 ps against it), and the inputs stay synchronous. A rerun
of crossings, constrained, exceptions and sdc passed. The record row comes from the next whole run.

Figures of this run: setup slack +2.9 ps, hold slack +10.6 ps, power 3.60 mW on the FIR workload, IR drop within the
tile's 0.6% limit, mutants and coverage passed, DRC with only the marker classes that stock blocks also show (26,663
markers in 10 such rules, on 36 of 64 windows).

Rerun with the shift workload
-----------------------------

The bench then gained the ``shift_power`` run (two routes runs share one, so it keeps twelve), and the power check
took the FIR's steady state (28,383 to 34,686 ns) instead of the whole run. A second whole run (tile-04 in the table)
passed every check again and was recorded:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - Power on the FIR workload
     - 3.60 mW (whole run)
     - 6.77 mW (steady state)
   * - IR drop on the FIR workload
     - 0.067%
     - 0.070%
   * - Power and IR drop on the shift workload
     - not run
     - 1.59 mW, 0.012% (``make shift-ir``)
   * - Mutants
     - 96.7% and 95%
     - 96.7% and 95%
   * - Lines and branches covered
     - 100% and 100%
     - 100% and 100%

The cell area after the scan swap, which sized the core, is 2,614.5 um2.
