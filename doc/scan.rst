Scan chains and shift groups
============================

The cluster has 18 scan chains (``CLUSTER_SCAN_CHAINS``), each starting at ``scan_in[i]`` and ending at
``scan_out[i]`` on the south edge. The flops are divided into five shift groups, each with its own shift clock, so that
no more than one group switches on any clock edge. Every chain stays inside one shift group, so no hop of a chain sees
the stagger between the group clocks. This document is written for the tester and for the SoC's test team. The ports
themselves are defined in the interface specification, sections Test modes and Scan.

Groups
------

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Flops
   * - 0
     - ``scan_clk_0``
     - the cluster's own logic: stream FIFOs, splitters, packers, ring controller and reset distribution
   * - 1 to 4
     - ``scan_clk_1`` to ``scan_clk_4``
     - tiles ``u_tile_r0c(g-1)`` and ``u_tile_r1c(g-1)``

The capture controller's nine flops run on ``clk`` itself, count the capture pulses and are kept off the chains. The
reset synchronizers' flops have an asynchronous clear, which no ASAP7 scan flop offers, and are bypassed in test modes.
They are kept off the chains too.

Chains
------

Each tile has four chains (``TILE_SCAN_CHAINS``). A group 1 to 4 chain runs through tile chain k of ``u_tile_r0c(g-1)``,
through the channel into tile chain k of ``u_tile_r1c(g-1)``, and on to its ``scan_out``. The two group 0 chains
(``TOP_SCAN_CHAINS``) run through the cluster's own flops, stitched by location. ASAP7's scan flop has only an inverted
output, so a chain with an odd number of inversions delivers its data inverted at ``scan_out``.

The tables below are written by ``make scan-description`` from one build of both levels: the final layouts for the pin
positions, the final netlists for the path, length and inversion parity of every chain, and the chain order that the
stitching recorded. The script stops if the netlist and the recorded order disagree, or if a chain leaves its group's
clock. Every figure in them is marked with the layout it came from, and the tables are written again whenever a level
is rebuilt.

.. include:: scan_chains.rst.inc

These tables are release 2.1.1's. Its spare flops sit in no chain, and its chains have release 2.0's groups. Releases
2.1, 2.0 and 1.3 have their pin positions and figures in their own tables (``make views-2.1``, ``make views-2.0``,
``make views-1.3``):

.. include:: release_2_1/scan_chains.rst.inc

.. include:: release_2_0/scan_chains.rst.inc

.. include:: release_1_3/scan_chains.rst.inc

Shift
-----

The tester drives the five shift clocks at 100 MHz with a 50% duty cycle, rising 2 ns apart at 0, 2, 4, 6 and 8 ns of
each 10 ns period. The 2 ns spacing exceeds the 1.5 ns that the tester supply and the package require by 0.5 ns, which
is the room left for differences in delay between the group clocks up to the flops. Every chain shifts on the rising
edge of its group's clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Timing against the rising edge of the chain's group clock at the cluster's pin
   * - ``scan_in[i]``
     - driven at or after the edge and valid within 4 ns, held until the next edge
   * - ``scan_out[i]``
     - changes no earlier than the edge and is valid from 6 ns after it until the next edge, so it is strobed late in
       the period
   * - ``scan_en``
     - changed only in a quiet time (below), valid within 4 ns of the edge of ``scan_clk_0``. The cluster's timing
       then takes it to every flop and clock gate within 16 ns

A load takes as many shift cycles as the longest chain holds flops, given with the tables above. The first bit shifted
in reaches ``scan_out`` after that many cycles, inverted if the chain inverts.

Changes of scan_en
------------------

``scan_en`` is a slow net that switches the group clock selection as well as the scan flops. The tester changes it only
in a quiet time, in which all five shift clocks are held low from at least 20 ns (two shift periods) before the edge of
``scan_en`` until at least 20 ns after it. Both inputs of every group clock selection are then low when it switches,
so no group clock can glitch, and the shift constraints time ``scan_en`` with a two-cycle setup on that basis. A
testbench assertion checks the quiet time in the shift and capture runs.

Capture
-------

Capture is launch-off-capture at 850 MHz, and ``clk`` must run throughout, with ``rst_n`` high as the interface requires
(Test modes). After ``scan_en`` falls, the capture controller synchronizes the fall into ``clk`` in two or three cycles,
then waits ``CAPTURE_WAIT_CYCLES`` = 24 cycles (28.2 ns), so that the fall has reached every flop, which the shift
timing guarantees within 16 ns. It then passes exactly two ``clk`` pulses to every group, launch and capture, and no
more until ``scan_en`` has risen and fallen again.

.. list-table::
   :header-rows: 1

   * - Step
     - Time after the fall of ``scan_en``
   * - synchronizer
     - 2 or 3 ``clk`` cycles
   * - wait
     - 24 ``clk`` cycles, 28.2 ns
   * - launch and capture pulses
     - 2 ``clk`` cycles
   * - capture done
     - at most 29 ``clk`` cycles, 34.1 ns

The tester keeps ``scan_en`` low for at least 50 ns, with the shift clocks low, before it starts the quiet time of the
next rise. If ``scan_en`` rises earlier, the pulses not yet sent are not sent. The unload of one pattern shifts out
while the next pattern shifts in.

Four clusters in the SoC
------------------------

The SoC carries four clusters. Each has its own 18 ``scan_in`` and 18 ``scan_out`` pins, so the chains of different
clusters never join inside a cluster. The SoC either brings all 72 chains of the four clusters to tester pins or
joins them into longer chains of its own. A chain that the SoC joins must stay within one shift group, and its
inversion parity is the sum of the parts.

Shift clocks of the same group can be shared: group g of every cluster shifts at the same offset, so one tester clock
``scan_clk_g`` can drive the ``scan_clk_g`` pins of all four clusters, and five tester clocks serve the SoC. No chain
runs between clusters, so the skew of one group clock between clusters matters only for the tester's own timing of
``scan_in`` and ``scan_out``. What must be kept is the stagger between groups at each cluster's pins. The SoC must
provide:

- five shift clocks with the tester's 2 ns offsets preserved at every cluster's ``scan_clk_0`` to ``scan_clk_4`` pins,
  with the difference in the SoC's delay between any two of them, added to the cluster's own difference between its
  group trees, well inside the 0.5 ns margin
- each cluster's ``scan_in`` inside the 4 ns input budget and ``scan_out`` strobed inside its 6 ns to 10 ns window,
  both counted at the cluster's pins, so the SoC's own wires and buffers come out of those windows
- ``scan_en`` and ``test_mode``, which can be shared by all four clusters, with ``scan_en`` at every cluster within
  its 4 ns input budget and changed only in the quiet time
- ``clk`` at 850 MHz at every cluster during capture, from the SoC's clock tree

When four clusters share the shift clocks, each edge switches group g of all four clusters at once, that is up to
four times the flops that one cluster switches on an edge. The tester supply and package of the SoC must take that
current, or the SoC separates the clusters' shift clocks with offsets of its own, in which case the tester drives more
clocks and each cluster still needs its five groups 2 ns apart.
