Integration notes
=================

The cluster is a hard block for the SoC, which carries four of them. Each is supplied only from bumps above it, takes
its stream ports on the west and east edges and every other signal on the south edge, and joins the SoC's
configuration ring. Ports, registers, frames and outcomes are defined in the interface specification, and the design
behind them in the specification. The tables in these notes that depend on the layouts are written by
``make integration-description`` and name the layouts they were taken from, and they are written again after every
rebuild of either level.

Outline and pins
----------------

The cluster's origin is its south-west corner, and the tile is placed eight times inside it, all R0. Signal pins are on
M4 on the west and east edges and on M5 on the south edge, and the north edge has none. The cluster uses every layer up
to M9, signals on M1 to M7 and its supply grid on M8 and M9, so the SoC routes no signal over it.

.. include:: integration_outline.rst.inc

Power connection
----------------

VDD and VSS enter only from bumps at 50 um pitch, VDD and VSS alternating in both directions, which land on the
cluster's M9 straps. The supply shapes that the layout shows at the die's edges are where the grid's straps end. The
SoC connects nothing to them. The grid under the bumps is an M8 and M9 mesh of 1.6 um straps every 10.8 um, M7
straps that land on the tiles' M6 supply pins, and the tiles' own M5 and M1 to M2 grid, as the specification's section
Power grid describes.

.. include:: integration_power.rst.inc

The IR drop is judged for this bump map and for the map one 50 um step away, where every bump has the other net, so
an instance may stand with its origin on any 50 um step of the SoC's bump grid, as long as the first bump above
lies on a bump site. Any other placement needs its own IR run. The specification's limit of 3% per rail at 1.25 times the FIR
workload's power is divided as 0.6% in the tile and 1.8% in the cluster at the workload's power, so the two together
stay within 2.4%. Drop in the bumps and the package is outside that budget. The figures of each IR run, with the power
it was computed at, are in the run records, written by ``scripts/ir_excerpt.py`` from the sign-off output.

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

``clk`` enters in the middle of the south edge and is distributed inside the cluster to the five group clocks. The
SoC balances its clock tree against the cluster's insertion delay, which the timing views give at each corner:

.. include:: integration_clock.rst.inc

``clk`` may run slower than 850 MHz, for example in bring-up. Down to 200 MHz every ring request is answered in its
slot. Below that a reply can be late (see Ring). Below about 170 MHz (a period above 5.88 ns, specification, Ring
latency) every tile access is late: a tile write still takes effect, but a tile read never returns its data, so no tile
register can be read back. Node 0's own reads and writes turn late below about 40 MHz, and a run start or a flush
below about 80 MHz.

Stream and ring port timing
---------------------------

The cluster's port budgets are counted from the mean arrival of its own clock at its registers, so the SoC's clock
must reach the ``clk`` pin earlier by the insertion delay above.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the cluster
     - Inside the cluster
   * - ``s0_axis_*``, ``s1_axis_*``, ``m0_axis_*``, ``m1_axis_*``
     - ``clk``
     - 530 ps from the SoC's register to the input pin, and from the output pin to the SoC's register, setup
       included
     - 611 ps from pin to register and from register to pin, after 35 ps of uncertainty
   * - ``ring_in``, ``ring_in_valid``, ``ring_out``, ``ring_out_valid``
     - ``ring_clk``
     - 5 ns in and out
     - 5 ns, less uncertainty

The SoC's stream logic sits in the same ``clk`` domain as the cluster. The timing views at the slow and fast corners
give each port's setup, hold and clock-to-output arcs, and ``make check-views`` compares them port by port with a timing
run of the routed cluster.

Ring
----

The external ring runs through the four clusters in a chain, from the SoC's ring master to the first cluster's
``ring_in``, from each cluster's ``ring_out`` to the next one's ``ring_in``, and from the last cluster's ``ring_out``
back to the master. Every cluster runs ``ring_clk`` from the same source. Between neighbouring clusters ``ring_out``
connects straight to ``ring_in``, and the wire and the ``ring_clk`` skew between the two clusters must fit in what
the two clusters' ring port arcs leave of the 10 ns period.

A request carries a cluster hop count, 0 for the first cluster after the ring master, which each cluster it passes
decrements. Within a cluster, node 0 is the ring controller's own registers and nodes 1 to 8 are the tiles in ring
order (``r0c0``, ``r0c1``, ``r0c2``, ``r0c3``, ``r1c3``, ``r1c2``, ``r1c1``, ``r1c0``). Frame formats and every status
are in the interface specification, sections External ring and Node 0 registers.

Every byte leaves a cluster exactly ``RING_LATENCY`` = 16 ``ring_clk`` cycles (160 ns) after it arrived, whether the
cluster forwards it or answers it, so the four clusters add 64 cycles (640 ns) to the ring's round trip. The reply to
a request takes the request's own slot, so every reply reaches the master 64 cycles after its request left, plus the
SoC's own ring stages. A cluster handles one request at a time and answers busy to
a request that arrives while the previous one is still in progress. With one outstanding request per cluster, a request
is busy only during a core reset, until the core side has resumed after it, or while the core side still finishes a
request whose reply was late or was dropped by a ring reset. Requests to different clusters can follow one another
with no gap.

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
     - only with ``clk`` below 200 MHz. The access may have taken effect. Read a node 0 register back before repeating
       a write to it. A tile register can be read back only with ``clk`` at 170 MHz or faster; below that a tile write
       answered late has taken effect, since a refusal still comes back in time down to about 40 MHz

A configuration takes these steps:

#. Read the identity register (node 0, address 0x03) for ``PE_COUNT``.
#. Write the control register with run 0 to stop, and read the status register until the array is idle.
#. If the array stays busy with status bit 2 set, a splitter or packer keeps a word or half word: write flush and read
   the status again. Busy with bit 2 clear means that tokens are still in the tiles. They drain with time while the
   egress ports take words, unless a disabled egress port or a route that cannot carry them holds them, which needs a
   flush.
#. Write the route and PE registers of each tile, then the stream register.
#. Write the control register with run 1. Its ok reply means that the array has been cleared and run is set.

Writes to tiles and to the stream register are refused while ``run`` is set or the array is busy. Reads are served at
any time, so the FIFO levels and the status can be polled while the array runs.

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
       ``m0_axis_tvalid`` and ``m1_axis_tvalid`` fall at the first ``clk`` edge after ``rst_n`` falls, and a transfer
       on that edge still takes place. The ring keeps forwarding frames and answers requests for this cluster busy from
       the third ``ring_clk`` edge after ``rst_n`` falls
     - the core reset ends at the second or third ``clk`` edge after ``rst_n`` rises. ``tready`` rises at the next edge,
       and a word offered then is accepted. Requests are served from the eighth ``ring_clk`` edge after ``rst_n`` rises
       (``clk`` at 850 MHz), once the ring side has seen the reset and the core side has resumed
   * - ring alone
     - the ring side is held. Frames in the cluster's delay line, and frames arriving while the reset is asserted, are
       lost, and ``ring_out_valid`` is low
     - the ring reset ends at the second or third ``ring_clk`` edge after ``ring_rst_n`` rises, and a request whose
       first byte arrives in the next cycle is served. A request that the core side had already taken completes there,
       and until it has, requests are answered busy

At power-up, assert both resets with both clocks running and hold them for at least four cycles of each clock. They may
be released in either order. The ring side answers busy until the core side has resumed after its reset, so the SoC can release
the ring first and poll the cluster's status register (node 0, address 0x01) until the reply is ok. A ring reset of one
cluster loses every frame passing through it at the time, so the SoC sends no frame on the ring while any cluster's
ring reset is asserted. The four clusters' resets may be shared or separate.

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

Test pins
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``test_mode``
     - high for every test, set with every clock low and not changed during a test. Tie low in functional operation
   * - ``scan_en``
     - shift when high, capture when low. A slow net, changed only while every shift clock is held low
   * - ``scan_clk_0`` to ``scan_clk_4``
     - one shift clock for each shift group, 100 MHz, rising at 0, 2, 4, 6 and 8 ns
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - one input and one output for each chain

In test modes the reset synchronisers are bypassed and ``rst_n`` and ``ring_rst_n`` act directly. ``rst_n`` low holds
the capture controller, so the tester holds ``rst_n`` high through capture, from at least three ``clk`` cycles before
the fall of ``scan_en`` until both pulses have been sent (interface, Test modes), and holds ``ring_rst_n`` high unless a
pattern drives it. The shift and capture protocol, the chains with their groups, lengths, pin positions and inversion
parity, and what the SoC must provide to share the tester's pins and shift clocks between four clusters are in the scan
chain description (Scan chains and shift groups).

Spares for metal-only ECOs
--------------------------

Both levels carry groups of spare cells and the cluster carries its revision in tie cells, so that a logic fix or a
new revision can be made in the metal layers alone. A group holds two ``INVx1``, a ``BUFx2``, two ``NAND2xp5``, two
``NOR2xp33``, an ``AOI22xp5``, an ``OAI22xp5``, an ``XOR2xp5``, an ``SDFHx1`` and one ``TIEHIx1`` and one
``TIELOx1``, all RVT, named ``spare_<group>_<cell>`` (the specification's section Spare groups and revision cells).
Every logic cell of either level lies within 10 um of a whole group. The tile holds 36 groups, ``t00`` to ``t35``,
and the cluster 50: ``r00`` beside node 0's read multiplexer, ``s00`` to ``s18`` along the south band, ``w00`` to
``w09`` and ``e00`` to ``e09`` along the west and east bands, and ``h00`` to ``h09`` in the horizontal channel's slots
that hold logic cells (release 2.1's placement filled one slot more and had 51). Every input is on its group's ``spare_<group>_high`` or ``spare_<group>_low`` net and every output
is open. The gates, the ties and the two tie nets are dont_touch in the databases, so an ECO script lifts that on the
cells and nets that it changes.

A spare flop has no clock. An ECO connects it to the clock and the clock gate of the registers that it works with,
never to the nearest leaf. In the tile most leaves are behind one of 77 clock gates, and a configuration gate opens
only on a ring write, which is refused during a run. Beside node 0 the nearest leaf can be ``ring_clk``'s, which would
make an unsynchronized crossing. A spare flop's ``SE`` and ``SI`` stay tied unless the ECO stitches it into a chain, and
the ECO states the scan coverage that its flop lacks. The tables below give each group's nearest ungated leaf of
``clk``, with the clock that the leaf carries in test, and for the south band the nearest leaf of ``ring_clk``.

.. include:: spare_leaves_tile.rst.inc

.. include:: spare_leaves_cluster.rst.inc

The revision (bits 3 to 0 of the identity register, value 1) comes from four pairs of tie cells beside group ``r00``,
``u_ring_controller.u_ring_core.u_revision_cells.u_bit_<n>_high`` (``TIEHIx1``) and ``..._low`` (``TIELOx1``). A new
revision moves each changed bit's net to the other cell of its pair. The trial change to revision 2 moved bits 0 and 1
and rerouted only their nets (runs/cluster_07_spares.rst).

Views handed over
-----------------

``make views`` writes the hand-off views of both levels from their final layouts into ``build/handoff/cluster`` and
``build/handoff/tile``. They are those of release 2.1.1: release 2.1's tile with its spare groups, and the repaired
cluster with its spare groups and revision cells and that tile in its eight places. ``make views-2.1`` writes release
2.1's into ``build/handoff-2.1`` with its view checks, and its tables into the section Release 2.1 below,
``make views-2.0`` writes release 2.0's (the compact tile and cluster) into ``build/handoff-2.0`` and the section
Release 2.0, and
``make views-1.3`` writes release 1.3's (the low-power tile, and the cluster after ECO 1 with it) into
``build/handoff-1.3`` and the section Release 1.3. ``make tile-handoff`` and ``make cluster-handoff`` write the layouts, abstracts
and timing views of one level each, and ``make handoff-sdc`` the netlists, parasitics and constraints of both. The
timing views are written one corner a session, from the functional constraints without their driving cells, and the
tile's with every input of a gate timed alone, as sign-off times it.

.. list-table::
   :header-rows: 1

   * - View
     - Cluster
     - Tile
   * - GDS, the routed layout
     - ``cgra_cluster.gds``
     - ``cgra_tile.gds``
   * - LEF abstract: outline, pins, obstructions
     - ``cgra_cluster.lef``
     - ``cgra_tile.lef``
   * - Liberty timing view in ``func`` at SS (0.63 V, 100 C), TT and FF
     - ``cgra_cluster_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``cgra_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - final Verilog netlist, as sign-off writes it from the routed layout
     - ``cgra_cluster.v``
     - ``cgra_tile.v``
   * - parasitics of the final layout, the sign-off extraction at SS and FF
     - ``cgra_cluster_SS.spef``, ``_FF.spef``
     - ``cgra_tile_SS.spef``, ``_FF.spef``
   * - stand-alone constraints of each mode at SS and FF
     - ``cgra_cluster_func_SS.sdc``, ``_func_FF.sdc``, and so on for ``shift`` and ``capture``
     - ``cgra_tile_func_SS.sdc``, ``_func_FF.sdc``, and so on for ``shift`` and ``capture``

The project's constraint files set their port delays against the register clock pin nearest the mean clock arrival,
through a procedure that the sign-off tool provides. The hand-off constraints are therefore written from a timing
session of each final netlist with its parasitics after the clock tree, one corner a session as sign-off times them,
so that each corner's file has the reference pin that sign-off picks at that corner. Every clock, port delay (with
its reference pin), exception, case analysis, derate and load is resolved, and the files source no file and read no
environment variable. ``make check-handoff-sdc`` reads each into a fresh timing session with only the hand-off
folder and the kit's Liberty. It passes when the worst setup and hold slacks, the worst slacks at the outputs, the
endpoint count, the unconstrained endpoints (none) and every port's own worst setup and hold slack equal those of
the session that wrote the file within 0.1 ps, and when no worst slack reads more than 0.1 ps better than the
level's sign-off run at the same mode and corner.

The documents that go with them are written from the same layouts:

.. list-table::
   :header-rows: 1

   * - Document
     - Written by
   * - scan chain description, with each chain's group, clock, pins, length and inversion parity
     - ``make scan-description``
   * - outline, pins by edge, bump map and clock insertion in these notes
     - ``make integration-description``
   * - IR excerpts of the FIR and shift workloads, for each level
     - ``scripts/ir_excerpt.py`` on each sign-off power and IR run

``make check-views`` holds the views to what they model: the LEF abstract against the routed DEF (pins, layers,
shapes within 1 nm, size against the die, obstructions over the routed layers) and the Liberty views against a timing
run of the routed netlist with its parasitics at SS and FF, port by port and for the clock insertion delay, within
10 ps or 5%.

The LEF abstracts of both levels pass: 323 tile pins and 203 cluster pins match the routed DEFs in layer and shape,
the sizes equal the die areas, and the obstructions cover every routed layer.

The Liberty views carry no OCV derate on their delay arcs (clock-to-output, feed-through and clock tree paths), while
their setup and hold constraints already hold the specification's 5% derate. A block that times the cluster from its
view must therefore apply its early and late derate to cell and net delays and none to timing checks, as the cluster's
sign-off does to the tile's view. Timed that way, the views agree with the routed layouts on 1,848 of 1,852 figures.
The other four, all at SS, exceed the tolerance by at most 0.9 ps and all err on the safe side: three earliest
feed-through outputs of the tile come 10.6 to 11.5 ps earlier in the view (``n_out_data[3]``: 194.0 ps against 205.3
ps), and the view asks 10.1 ps more setup at ``s0_axis_tvalid`` (-6.5 ps against -16.6 ps). signoff/pending lists
them. The clock insertion agrees within 5.5 ps at both corners (``clk`` at SS: 367.1 to 435.4 ps in the layout, 371.2
to 435.4 ps in the view), counting the tiles' own trees behind their clock pins. These figures come from
``make check-views`` on the layouts of tile-09 and cluster-06. On the views of release 1.2, written from the cluster
after ECO 1, the same check finds the three tile figures again and none at the cluster, because the setup at
``s0_axis_tvalid`` now differs by 9.99 ps (-6.57 ps in the view against -16.56 ps in the layout), just inside the
tolerance. On the views of release 1.3 (the low-power tile, and the cluster after ECO 1 with it), ``make check-views`` at
commit d828fb1 compared 614 figures of the tile and 312 of the cluster at each of SS and FF and found none beyond the
tolerance; the LEF check passed at both levels, and ``make check-handoff-sdc`` found every one of the twelve
stand-alone constraint sets (two levels, three modes, SS and FF) to give sign-off's worst slacks and the same port
figures within 0.1 ps. On the views of release 2.0, written from the layouts of commit 8b2dc6c, ``make check-views``
compared 614 figures of the tile and 312 of the cluster at each of SS and FF and found none beyond the tolerance, the
LEF check passed at both levels (323 tile pins and 203 cluster pins), and ``make check-handoff-sdc`` found all twelve
sets within 0.1 ps of the sessions that wrote them and of sign-off's worst slacks. Since release 2.0 the tile's
stand-alone constraints are written from the low-power tile's constraints, which bound the side inputs to the clock
gates' enable pins; release 1.3's set at commit d828fb1 was written from the released tile's and lacks that bound. On the views of release 2.1, written from the layouts of tile-s-01 and
cluster-s-01, ``make check-views`` compared 614 tile figures and 312 cluster figures at each of SS and FF. One cluster
figure is beyond the tolerance, on the safe side: the view asks 10.7 ps more setup at ``s0_axis_tvalid`` at SS
(108.0 ps against 97.3 ps in the layout), the figure that read 10.1 ps at release 1.1, and signoff/pending lists it.
The LEF check passed at both levels, and ``make check-handoff-sdc`` found all twelve sets within 0.1 ps. On the views of
release 2.1.1, written from release 2.1's tile and the repaired cluster's layout ``ae469ad69184``, ``make check-views``
found none of the 614 tile and 312 cluster figures beyond the tolerance at SS or FF, the LEF check passed at both
levels, and ``make check-handoff-sdc`` found all twelve sets within 0.1 ps.

Release 2.1.1 against release 2.1
---------------------------------

Release 2.1.1 is release 2.1 with its cluster repaired and laid out again; the tile, outline, pins, layers, bump map
and signed-off placements are release 2.1's, so an SoC takes it in the same slot. What the SoC sees differs in four
points, each given in the interface specification.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.1.1
   * - stream flags when ``rst_n`` falls
     - fall at once, with no ``clk`` edge
     - fall after the first ``clk`` edge; a transfer on that edge takes place
   * - ring requests around a core reset
     - busy from the fall of ``rst_n``; served a few ``ring_clk`` cycles after the core side leaves reset
     - busy from the third ``ring_clk`` edge after the fall (earlier ones taken are never carried out); served from
       the eighth edge after ``rst_n`` rises
   * - status bit 2 after a stop
     - also set while tokens drain
     - set only once the tiles are idle and a word or half word is kept
   * - revision
     - 1
     - 1
   * - power on the FIR workload
     - 52.709 mW
     - 52.749 mW
   * - clock insertion delay at SS, TT and FF
     - the table under Release 2.1
     - the table under Clocks

Release 2.1 against release 2.0
-------------------------------

Release 2.1 is release 2.0 with spare groups at both levels and the identity register's revision in tie cells. The
outline, pins, layers, bump map and signed-off placements are release 2.0's, so an SoC that placed release 2.0 takes
release 2.1 in the same slot. It was the hand-off from the commit that recorded its sign-off at both levels until
release 2.1.1; its tables stand under Release 2.1, and release 2.0's under Release 2.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - cluster outline, tile, bumps, pins
     - 329.94 x 157.68 um, 68.58 um square, 7 x 4 from (14.97, 3.84) um
     - the same
   * - spare groups
     - none
     - 36 in each tile and 51 at the cluster
   * - revision
     - 1, folded into node 0's read logic
     - 1, from four pairs of tie cells, settable in metal
   * - power on the FIR workload
     - 52.591 mW
     - 52.709 mW
   * - clock insertion delay at SS, TT and FF
     - the table under Release 2.0
     - the table under Clocks

Release 2.0 against release 1.3
-------------------------------

Release 2.0 is the same cluster, with the same ports, layers and order of the pins along each edge, laid out in a
smaller outline around a smaller tile. It became the hand-off with the commit that recorded its sign-off at both
levels, and release 2.1 has since taken its place; release 1.3's tables stand under Release 1.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - cluster outline
     - 346.36 x 164.16 um
     - 329.94 x 157.68 um
   * - tile
     - 70.74 um square
     - 68.58 um square
   * - bumps, from the cluster's origin
     - 7 x 4 from (23.18, 7.08) um
     - 7 x 4 from (14.97, 3.84) um
   * - 16 um pads of the south and north bump rows, beyond the die's edges
     - 0.92 um
     - 4.16 um
   * - 16 um pads of the west and east bump columns, inside the die's edges
     - 15.18 um
     - 6.97 um
   * - placements signed off
     - origins 100 um apart in each direction, one bump phase
     - origins on any 50 um step, both bump phases
   * - the SoC's slot for one cluster
     - 400 x 200 um
     - 350 x 200 um
   * - pin positions along each edge
     - the table under Release 1.3
     - the table under Outline and pins
   * - clock insertion delay at SS, TT and FF
     - the table under Release 1.3
     - the table under Clocks

An instance of release 2.0 is signed off with its origin on any 50 um step of the SoC's bump grid, placed so that the
cluster's first bump, 14.97 um across and 3.84 um up from its origin, lies on a bump site. One step across or up swaps
VDD and VSS over every bump, and the IR drop of both phases is judged: phase 0 with VDD on the first bump, and phase 1
with VSS on it. The specification's section Power grid gives the drop at each phase. Release 1.3 was signed off for one
phase only, so its instances had to stand 100 um apart across, and its 346.36 um width took a slot of 400 x 200 um.
Release 2.0 fits a slot of 350 x 200 um on any 50 um step, 12.5% less area a cluster.

Release 2.1
-----------

Release 2.1's outline, pins, bumps, clock insertion and spare leaves, written by ``make views`` from its layouts while
it was the hand-off (``make views-2.1`` writes them again).

.. include:: release_2_1/integration_outline.rst.inc

.. include:: release_2_1/integration_power.rst.inc

.. include:: release_2_1/integration_clock.rst.inc

.. include:: release_2_1/spare_leaves_cluster.rst.inc

Release 2.0
-----------

Release 2.0's outline, pins, bumps and clock insertion, written by ``make views-2.0`` from its layouts.

.. include:: release_2_0/integration_outline.rst.inc

.. include:: release_2_0/integration_power.rst.inc

.. include:: release_2_0/integration_clock.rst.inc

Release 1.3
-----------

Release 1.3's outline, pins, bumps and clock insertion, written by ``make views-1.3`` from its layouts.

.. include:: release_1_3/integration_outline.rst.inc

.. include:: release_1_3/integration_power.rst.inc

.. include:: release_1_3/integration_clock.rst.inc
