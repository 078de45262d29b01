Cluster run 03: IR drop and the bump array
==========================================

The whole sign-off run of the cluster took the tiles at their FIR steady-state power (6.77 mW each, where the earlier
runs had counted 3.60 mW over the whole bench run, configuration included) and failed the IR check:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 861 s
           fail drop/VDD: 1.9289 % (at most 1.8), 13.5 mV at _10739_ (305.559, 5.13)
           fail drop/VSS: 1.8879 % (at most 1.8), 13.2 mV at clkbuf_leaf_59__03749_ (327.564, 6.48)

Both worst points lie in the south band, 27 um below the first row of bumps. The bump script meant to leave at most
half a pitch between the outer rows and the edges, but it rounded the die's 164.16 um to three rows, which left 32 um
at the south and north edges. It now places as many rows and columns as that rule needs, 7 x 4, with the outer rows
7 um from the edges; a bump whose pad covers only the end of an M9 strap feeds it at that end. The layout is
unchanged.

.. list-table::
   :header-rows: 1

   * - Bump array
     - Feed points
     - FIR power
     - VDD drop
     - VSS drop
   * - 7 x 3 (whole sign-off run)
     - 17 VDD, 14 VSS
     - 58.6 mW
     - 1.93%
     - 1.89%
   * - 7 x 4 (power and IR run)
     - 22 VDD, 20 VSS
     - 58.6 mW
     - 1.45%
     - 1.16%

The shift workload, with the tiles still counted at their FIR power, read 1.65% on the 7 x 3 array. A second whole
sign-off run on the 7 x 4 array (cluster-05 in the table) passed all 29 checks: SIGNOFF PASS, with the tile's own
SIGNOFF PASS as its level check.
