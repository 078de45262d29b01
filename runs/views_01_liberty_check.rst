Views run 01: the Liberty views against the routed layouts
==========================================================

``make check-views-liberty`` times each level twice at SS and FF, once from its routed netlist with the sign-off
parasitics and once from its Liberty view in a wrapper, and compares every port figure and the clock insertion within
10 ps or 5%. It ran on the layouts of tile-09 and cluster-06 and their views, which the release run rebuilt byte for
byte.

Its first form failed on 100 tile figures and on 130 cluster figures, among them the cluster's earliest clock
insertion (95.7 ps in the layout against 371.2 ps in the view at SS). Two faults of the check explain most of that.

- The check derated only the layout session, on the belief that the views hold the derate. They hold it only in their
  setup and hold constraints. Their delay arcs (clock-to-output, feed-through and clock tree paths) are written
  without it, and a block that reads a view derates them, as the cluster's sign-off does with the tile's view. A tile
  view written by hand at SS from the same constraints less the derate had the same delay arcs and clock tree paths,
  value for value, and differed only in its setup and hold constraints. Both sessions now take the 5% derate on cell
  and net delays and none on timing checks.
- The insertion took ``all_registers -clock clk``, which also lists the ring side's registers that ``clk`` reaches only
  through the ring clock mux held to ``ring_clk`` in this mode, and read their arrivals of ``ring_clk`` (the 95.7 ps).
  It also left out the tiles' own trees. A register now counts for a clock only when that clock arrives at it under
  the case analysis, and a tile's registers count at the tile's clock pin plus the tile view's clock tree path at the
  pin's slew.

The check's bad case (a view with a 500 ps clock-to-output) still fails it, and ``make test-checks`` passes.

.. list-table::
   :header-rows: 1

   * - Level and corner
     - Figures
     - Off, first form
     - Off, now
     - Clock insertion, layout
     - Clock insertion, view
   * - tile SS
     - 614
     - 95
     - 3
     - 150.3 to 184.0 ps
     - 151.2 to 185.1 ps
   * - tile FF
     - 614
     - 5
     - 0
     - 80.5 to 99.9 ps
     - 80.7 to 100.2 ps
   * - cluster SS
     - 312
     - 60
     - 1
     - 367.1 to 435.4 ps (``clk``)
     - 371.2 to 435.4 ps
   * - cluster FF
     - 312
     - 70
     - 0
     - 196.3 to 250.4 ps (``clk``)
     - 197.7 to 244.9 ps

The four figures that still differ are all at SS and all on the safe side for a block that reads the view:

.. code-block:: text

   FAIL n_out_data[3] earliest output: layout 205.3 ps, view 194.0 ps, -11.2 ps against 10.3 allowed
   FAIL w_out_data[20] earliest output: layout 197.9 ps, view 187.3 ps, -10.6 ps against 10.0 allowed
   FAIL w_out_data[5] earliest output: layout 212.9 ps, view 201.4 ps, -11.5 ps against 10.6 allowed
   FAIL s0_axis_tvalid setup: layout -16.6 ps, view -6.5 ps, +10.1 ps against 10.0 allowed

At ``n_out_data[3]`` the view's falling arc from ``w_in_data[3]`` is 13 ps shorter than the layout's falling path
(204.2 against 217.1 ps before the derate), while the rising arc agrees (218.2 against 216.1 ps). The view writer
emits two arcs between these pins, and the cause inside it was not traced. A view written from the sign-off
parasitics in place of the flow's was tried by hand and did not help (five tile figures off at SS). The check therefore still fails and stays
in signoff/pending as ``view_liberty``. It is not part of ``make signoff``.
