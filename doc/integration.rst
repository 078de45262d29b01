Integration notes
=================

These notes are for the team that places the cluster in the SoC. The SoC carries four clusters. Each is a hard block
with its own outline of 346.36 x 164.16 um, supplied only from bumps above it, with stream ports on its west and east
edges and every other signal on its south edge. Ports, registers, frames and outcomes are defined in the interface
specification, and the design behind them in the specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source and use
   * - ``clk``
     - 850 MHz
     - core clock from the SoC, in functional operation and for at-speed capture
   * - ``ring_clk``
     - 100 MHz
     - clock of the SoC's configuration ring, asynchronous to ``clk``
   * - ``scan_clk_0`` to ``scan_clk_4``
     - 100 MHz
     - shift clocks from the tester, rising 2 ns apart. Tie them low in functional operation

``clk`` enters in the middle of the south edge. The cluster's clock insertion delay at each corner is in its Liberty
view, and the SoC's clock tree is balanced against it for the stream ports. ``clk`` may run slower than 850 MHz, for
example in bring-up. Down to 200 MHz every ring request is answered in its slot. Below that a reply can be late (see
Ring usage).

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asserted asynchronously. Each is released through a
synchroniser two flops deep in its own clock domain, and the logic behind it resets synchronously, so its clock must run
while the reset is asserted and for the release to take effect. A reset that is asserted with the clock stopped takes
effect at the first clock edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - core alone
     - the array, the stream FIFOs, ``run`` and all configuration are cleared. ``s0_axis_tready``, ``s1_axis_tready``,
       ``m0_axis_tvalid`` and ``m1_axis_tvalid`` are low. The ring keeps forwarding frames and answers requests for this
       cluster busy
     - the core reset ends at the second or third ``clk`` edge after ``rst_n`` rises. ``tready`` rises at the next edge,
       and a word offered then is accepted. Requests are served once the ring side's copy of the reset has released, a
       few ``ring_clk`` cycles later
   * - ring alone
     - the ring side is held. Frames in the cluster's delay line, and frames arriving while the reset is asserted, are
       lost, and ``ring_out_valid`` is low
     - the ring reset ends at the second or third ``ring_clk`` edge after ``ring_rst_n`` rises, and a request whose
       first byte arrives in the next cycle is served. A request that the core side had already taken completes there, and
       until it has, requests are answered busy

Reset order
~~~~~~~~~~~

At power-up, assert both resets with both clocks running and hold them for at least four cycles of each clock. They may
be released in either order. The ring side answers busy until the core side is out of reset, so the SoC can release
the ring first and poll the cluster's status register (node 0, address 0x01) until the reply is ok. A ring reset of one
cluster loses every frame passing through it at the time, so the SoC sends no frame on the ring while any cluster's
ring reset is asserted.

Ring usage and latency
----------------------

The external ring runs through the four clusters in a chain, each cluster's ``ring_out`` to the next one's ``ring_in``.
A request carries a cluster hop count, 0 for the first cluster after the SoC's ring master, which each cluster it passes
decrements. Within a cluster, node 0 is the ring controller's own registers and nodes 1 to 8 are the tiles in ring
order (``r0c0``, ``r0c1``, ``r0c2``, ``r0c3``, ``r1c3``, ``r1c2``, ``r1c1``, ``r1c0``). Frame formats and every status
are in the interface specification, sections External ring and Node 0 registers.

Every byte leaves a cluster exactly 16 ``ring_clk`` cycles (160 ns) after it arrived, whether the cluster forwards it or
answers it, so the four clusters add 64 cycles (640 ns) to the ring's round trip. The reply to a request takes the
request's own slot. A cluster handles one request at a time and answers busy to a request that arrives while the
previous one is still in progress. With one outstanding request per cluster, that is, waiting for each reply before
the next request to the same cluster, a request is never busy except during a core reset. Requests to different
clusters can follow one another with no gap.

.. list-table::
   :header-rows: 1

   * - Status
     - What the SoC does
   * - ok
     - done. A read returns the value in byte 4
   * - refused
     - the array was running or busy, or the node number was above 8. Nothing changed. Stop or flush first, then repeat
   * - busy
     - nothing changed. Repeat the request
   * - late
     - only with ``clk`` below 200 MHz. The access may have taken effect. Read the register back before repeating a write

A configuration takes these steps:

#. Read the identity register (node 0, address 0x03) for ``PE_COUNT``.
#. Write the control register with run 0 to stop, and read the status register until the array is idle.
#. If the array stays busy because a half word is left in a splitter or packer, write flush and read the status again.
#. Write the route and PE registers of each tile, then the stream register.
#. Write the control register with run 1. Its ok reply means that the array has been cleared and run is set.

Writes to tiles and to the stream register are refused while ``run`` is set or the array is busy. Reads are served at
any time, so the FIFO levels and the status can be polled while the array runs.

Stream use
----------

Each stream port uses ``tdata`` (32 bits), ``tvalid`` and ``tready`` of AXI4-Stream, on ``clk``, with no other signals.
A transfer takes place on a rising edge where ``tvalid`` and ``tready`` are both high. An ingress word carries two
16-bit tokens, the low half first, and an egress word packs two result tokens the same way. Each port has a 16-word
FIFO.

An ingress port accepts words while its FIFO has space and the core is out of reset, also while ``run`` is clear, so up
to 16 words can be queued before a run starts. A word accepted into an empty FIFO, with the splitter idle and the first
operand buffer ready, has both tokens in the first PE within four cycles, and each word queued ahead adds two cycles.
For the 40-tap FIR the first output reaches the egress FIFO about 205 cycles after its word was accepted.

An egress port whose ``tready`` stays low stops its packer, and the array then stalls back to the ingress FIFOs, so no
data is lost. An egress port that is disabled in the stream register takes no tokens and stalls the array in the same
way. An odd number of result tokens leaves a low half in the packer. A flush writes it out with a zero high half, as
soon as the egress FIFO has space. Until the egress FIFO has drained far enough for that, the array stays busy and
configuration writes are refused.

Test-mode protocol
------------------

``test_mode`` is set high before a test with every clock low, and is not changed during it. In test modes the reset
synchronisers are bypassed and ``rst_n`` and ``ring_rst_n`` act directly, so the tester holds them high unless a
pattern drives them. Shift and capture alternate as follows:

.. list-table::
   :header-rows: 1

   * - Step
     - Tester action
   * - 1
     - With every shift clock low, raise ``scan_en``. Keep the shift clocks low for at least 20 ns (two shift periods)
       before and after the edge
   * - 2
     - Shift: run ``scan_clk_0`` to ``scan_clk_4`` at 100 MHz with a 50% duty cycle, rising at 0, 2, 4, 6 and 8 ns of
       each 10 ns period, for as many cycles as the longest chain
   * - 3
     - Stop every shift clock low. After at least 20 ns, lower ``scan_en``, and keep the shift clocks low
   * - 4
     - Capture: with ``clk`` running at 850 MHz, the cluster passes two ``clk`` pulses to every group, at most 29 cycles
       (34.1 ns) after ``scan_en`` fell. Keep ``scan_en`` low for at least 50 ns
   * - 5
     - Return to step 1, unloading the captured data while the next pattern shifts in

Each chain is timed against its own group's shift clock. The tester drives ``scan_in`` at or after a rising edge of that
clock, valid within 4 ns. ``scan_out`` changes no earlier than the rising edge and is valid from 6 ns after it until the
next rising edge, so it is strobed late in the period. Each chain's ports and group are listed in the interface
specification, section Scan, and the chain description gives each chain's length and inversion parity.

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``s0_axis_*`` on the southern half, beside tile ``r0c0``, and ``s1_axis_*`` on the northern half, beside ``r1c0``
   * - east
     - ``m0_axis_*`` on the southern half, beside ``r0c3``, and ``m1_axis_*`` on the northern half, beside ``r1c3``
   * - south
     - ``clk`` and ``rst_n`` in the middle. The ring ports, ``ring_clk`` and ``ring_rst_n`` to the west of them.
       ``test_mode``, ``scan_en`` and the shift clocks beside the clock, and each group's ``scan_in`` and ``scan_out``
       below its tile column, group 0's in the middle
   * - north
     - none

Signal pins are on M4 on the west and east edges and on M5 on the south edge. Their exact positions are in the LEF view.
The cluster uses every layer up to M9, signals on M1 to M7 and power on M8 and M9, so the SoC routes no signal over
it.

Power connection
----------------

The cluster has no supply pins on its edges. VDD and VSS enter only from bumps at 50 um pitch, alternating in both
directions, which land on the cluster's M9 straps. The bump map handed over gives each bump's net and position relative
to the cluster's origin, with a VDD bump 23.18 um east and 7.08 um north of the origin, seven columns by four rows.
The IR drop is judged for that map only, so every instance must be placed with the SoC's bump grid in that position.
Instances whose origins lie a multiple of 100 um apart in each direction see the same map. Any other placement needs
its own IR run.

The IR limit of 3% per rail at 1.25 times the FIR workload's power is divided as 0.6% in the tile and 1.8% in the
cluster at the workload's power. Drop in the bumps and the package is outside that budget. On the FIR workload the
cluster draws 58.6 mW, and its static drop is 1.45% on VDD and 1.16% on VSS with this bump map. The tile's own grid
adds 0.070%.

Views handed over
-----------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed cluster with the tiles merged in, and the routed tile
   * - LEF
     - the cluster's abstract: outline, pins, blockages on M1 to M9
   * - Liberty
     - the cluster's timing model at the slow corner (SS, 0.63 V, 100 C) and the fast corner, in ``func``
   * - netlist
     - the cluster's and the tile's final Verilog netlists
   * - SPEF
     - the cluster's and the tile's parasitics at each corner
   * - SDC
     - the cluster's constraints for ``func``, ``shift`` and ``capture``
   * - scan chain description
     - for each chain, its ports, shift group, length and inversion parity
   * - bump map
     - each bump's net and position relative to the cluster's origin
   * - IR reports
     - static drop of the tile and the cluster for the FIR workload and for shifting with every chain
