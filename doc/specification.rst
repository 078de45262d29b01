Specification
=============

Piestewa-CGRA is one cluster of an elastic dataflow array for a baseband and imaging SoC, which carries four clusters.
The cluster holds eight identical tiles in two rows of four, two AXI4-Stream ingress ports and two egress ports with
their FIFOs, a ring controller for configuration, and a test controller. Every tile has ``PE_COUNT`` processing elements
(5 of the accepted 3 to 5, set under Floorplan) joined by one bufferless switch box, and a node of the configuration
ring. Tokens are 16-bit values that move with a valid and a ready signal, so every link stalls on its own. The cluster
is built in ASAP7 for 850 MHz at the slow corner (SS, 0.63 V, 100 C) without SRAM macros, for about 195,000 placed
cells. The built cluster has 151,535 synthesized and 171,224 placed cells (tile run 02 and cluster run 02). The tile is
hardened once and placed eight times, all in orientation R0.

This document is the plan: how the units are built, clocked, reset, tested, placed and powered, and the budgets and
margins behind those choices. Every port, register, frame format and outcome seen from outside is given in the interface
specification, which this document does not repeat. Constants in capitals are those of the package ``cgra_pkg``.

Processing element
------------------

A PE has two operand inputs (A and B) and two outputs (result and forward). Each of the four has a two-entry buffer
whose ``ready`` and ``valid`` outputs are flops, so no ready path passes through a PE and every buffer can pass one
token a cycle. The datapath is a 16 x 16 signed multiplier, a 40-bit adder and accumulator, an arithmetic shifter and a
saturation stage to 16 bits. Operand B can be replaced by a configured constant and the multiplier's second input by a
configured coefficient, so one PE computes a FIR tap in one firing. The operations are listed in the interface
specification, section Processing element.

The pipeline between the operand buffers and the output buffers has ``PE_PIPELINE_STAGES`` = 3 register stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - partial products of A x M and their reduction to two 32-bit rows, operand selection
   * - 2
     - final addition of the product, arithmetic shift, sign extension to 40 bits
   * - 3
     - addition of B or the accumulator, saturation, result and forward tokens

The pipeline advances as a whole. It holds only when its last stage holds a firing and an enabled output buffer is full.
The stall is decided from registered ``ready`` values, which keeps it short in timing. The routed tile confirms the
stage split: its tightest paths are boundary paths, not pipeline stages (tile run 02). ``PE_PIPELINE_STAGES`` moves only
with the reference model.

The forward output carries the delay register, which holds the A operand of the previous firing. It is the one-sample
delay of a systolic FIR and lets a chain of PEs pass the sample stream along without a relay PE. No buffer is ever
preloaded with a token, because an extra token on one of two paths that meet at a join holds the chain below one
transfer a cycle and is left over when the stream ends. The delay register, the accumulator and the firing count are
cleared by ``clear`` and by reset.

Switch box
----------

The switch box is a bufferless crossbar from ``SOURCES`` sources to ``OUTPUTS`` outputs, 18 by 18 with five PEs, each 16
bits of data and a valid bit forward and a ready bit back. Each output has a route register with an enable bit and a
source select, which drive an 18-to-1 multiplexer of 17 bits. The fork is eager, with one taken flag per output, so each
branch takes every token exactly once and no output's valid depends on another output's ready. A source's ready is the
AND, over the enabled outputs that select it, of each output's ready or taken flag. The numbering and the fork rules are
in the interface specification, section Switch box.

A route from one buffer to the next crosses at most two switch boxes, the local one and a neighbour's, and its ready
returns through the same two. A route from a side input to a side output (a feed-through) would add a third, so it is
allowed only next to a stream port. The straps ``edge_west`` and ``edge_east`` are tied at the cluster, high in columns
0 and 3 respectively. On every other feed-through arc the switch box forces valid, ready and data to zero. With the
straps tied, these arcs are false by construction and carry no value at all, which removes every structural
combinational loop that the crossbars would otherwise close through neighbouring tiles.

Each strapped arc passes a kit AND gate with its strap, behind the ``strap_gate`` wrapper: the 17 token bits of each
west track before they reach a side output, the 17 token bits of each east output's feed-through part, the ready of
each side output toward the west sources and the ready of each east output toward every side source, 78 gates a tile.
With a strap tied low the gate's output net is a constant, so the arc is cut in the netlist itself and not only in the
function. Synthesis would otherwise merge the strap into compound gates with live signals, and the timer would still
find the loops.

The longest combinational path of the design runs through the switch box: a buffer's registered output, the source
multiplexer, the fork's AND reduction and the select fanout, once in the local tile and once in the neighbour. Its
budget is derived under Timing budgets below.

Tile
----

A tile contains its PEs, the switch box and one node of the configuration ring. The ring node registers the incoming
byte and its valid bit, counts bytes of a frame, decrements the hop count, and reads or writes its registers as the
interface specification describes in sections Configuration ring and Tile registers. Because the ring is registered on
entry to every node, it never forms a combinational path through a tile.

Configuration registers are flops behind clock gates, one gate for the route registers and one for each PE's group of
registers, six in all with five PEs (tile run 02). A gate opens for a write to its group and while the core reset is
asserted, so that the synchronous reset reaches every configuration flop. Its test enable is the tile's ``scan_en``, so
configuration flops shift with all others. Clock gates and synchronisers are instantiated through wrapper modules.

The tile registers ``rst_n`` and ``clear`` once on entry, so both act one cycle after they reach the pins, at the same
edge in every tile. ``idle`` is a flop that is high when no buffer or pipeline stage held a token in the previous cycle.

Cluster
-------

The cluster holds the tile array, the stream units in bands on its west and east edges, and the ring controller, test
controller and reset synchronisers in a band on its south edge.

Stream units
~~~~~~~~~~~~

Each ingress port has a FIFO of ``STREAM_FIFO_DEPTH`` = 16 words of 32 bits in flops, with one clock gate per entry as
its write enable, followed by a splitter that offers the low half and then the high half of a word as tokens on track 0
of the west side of tile ``r0c0`` (port 0) or ``r1c0`` (port 1). Each egress port has a packer that pairs two tokens
from track 0 of the east side of tile ``r0c3`` (port 0) or ``r1c3`` (port 1), low half first, and a FIFO of the same
size. ``tready`` and ``tvalid`` come from flops. Splitters feed the array only while ``run`` is set. The latency and the
full and empty behaviour are in the interface specification, section Stream ports.

Ring controller
~~~~~~~~~~~~~~~

The ring controller has a ring side on ``ring_clk`` and a core side on ``clk``. The ring side is a delay line of
``RING_LATENCY`` = 16 stages of nine bits, through which every byte and its valid bit pass. It counts bytes, decrements
the hop count of frames for other clusters, recognises a request for this cluster, and writes the reply's status and
data into the request's own slot in the delay line before those bytes leave. Its timing is fixed, so it never alters the
order or the spacing of frames on the external ring.

A request crosses into ``clk`` as a request level with its node, address, operation and data held steady beside it, and
the reply returns as an acknowledge level with its status and data held beside it, in a four-phase handshake that rests
low on both sides. The core side also returns a busy level that is high from the cycle it sees the request until it has
dropped its acknowledge, and after a core reset until it has resumed. The ring side takes a new request only while its synchronised copy of that busy level is low.
This level is needed because after a ring reset alone the ring side cannot tell a core side that is still working on an
abandoned request from an idle one by the acknowledge alone.

The core side is node 0. It holds the control, status and stream registers, and it sends one frame at a time around the
internal ring through the eight tiles and takes the frame back as the reply. A write to a tile or to the stream register
is carried out only while ``run`` is clear and the array is idle. Otherwise node 0 answers it refused and sends nothing
on the internal ring. Node 0 completes a run start or a flush only after the clear has ended at every unit and, for a
run start, ``run`` is set, so a following request never meets a clear in progress.

Ring latency
~~~~~~~~~~~~

``RING_LATENCY`` is chosen so that the core side can answer a tile access before the reply's status byte must leave,
with the core clock well below 850 MHz. A request's last byte arrives 4 ``ring_clk`` cycles after its first. The status
byte (byte 1) leaves ``RING_LATENCY`` + 1 = 17 cycles after the first byte arrived, so the access has 13 ring cycles,
130 ns, from the arrival of the last byte. An access to a tile takes:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - At 850 MHz
     - At 200 MHz
   * - request synchronised into ``clk`` and first byte sent
     - 3 ``clk``
     - 3.5 ns
     - 15 ns
   * - internal ring: 9 register stages and 4 bytes, reply register
     - 14 ``clk``
     - 16.5 ns
     - 70 ns
   * - acknowledge synchronised into ``ring_clk``
     - 3 ``ring_clk``
     - 30 ns
     - 30 ns
   * - total
     -
     - 50.0 ns
     - 115 ns

The access fits while 17 x T + 30 ns <= 130 ns, that is for a ``clk`` period T up to 5.88 ns (170 MHz). If the ring side
registers the request for one more ``ring_clk`` cycle before raising it, the limit becomes 17 x T + 40 ns <= 130 ns, or
189 MHz. The interface specification promises no late status at 200 MHz or faster, which holds in both cases with 15 ns
or 5 ns to spare. Node 0's own registers need no internal ring, and a run start or flush adds ``CLEAR_CYCLES`` and the
clear's register stages to a node 0 access, which is still shorter than a tile access. A latency of about 10 cycles
would serve 850 MHz alone, but 16 keeps slow core clocks in bring-up and test usable. Each cluster adds exactly 160 ns
to every frame on the external ring, and the delay line costs 144 flops.

Clear, run start and flush
~~~~~~~~~~~~~~~~~~~~~~~~~~

Node 0 drives one ``clear`` line to every tile, splitter and packer through the same number of register stages, so all
units clear on the same edges. ``CLEAR_CYCLES`` = 4 is the shortest clear after which the array reads as idle in the
first cycle after the clear ends, so that a write sent right after a flush's reply is applied:

.. list-table::
   :header-rows: 1

   * - Cycle of clear
     - Event
   * - 1
     - every buffer, pipeline stage, taken flag, delay register, accumulator, firing count and splitter is emptied
   * - 2
     - every unit's registered ``idle`` rises, since the unit held no token in the previous cycle
   * - 3 and 4
     - the idle signals are seen high for the two cycles that node 0 requires

Node 0 counts its clear as in progress until the last clear cycle has reached the units. A packer that holds a low half
writes it out with a zero high half when its FIFO has space, and stays busy until then.

Test controller
~~~~~~~~~~~~~~~

The test controller selects each shift group's clock, holds the capture controller, and gates ``scan_en`` with
``test_mode``, so that the tiles see ``scan_en`` low in functional operation. Its clock selection and the capture
sequence are described under Clocks and modes.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
     - Drives
   * - ``clk``
     - 1.176 ns
     - func, capture
     - all core logic through the group clocks, and the capture controller
   * - ``ring_clk``
     - 10 ns
     - func
     - the ring side of the ring controller
   * - ``scan_clk_0`` to ``scan_clk_4``
     - 10 ns, rising at 0, 2, 4, 6 and 8 ns
     - shift
     - shift group 0 to 4

The test controller makes one clock for each shift group. Group 0 is every flop of the cluster's own logic, and group g
(1 to 4) is tile column g-1, that is tiles ``r0c(g-1)`` and ``r1c(g-1)``. In ``func`` every group clock is ``clk``. In
``shift`` group g runs on ``scan_clk_g``. In ``capture`` the capture controller passes exactly two pulses of ``clk`` to
every group, launch and capture (launch-off-capture), through one clock gate per group. In both test modes the ring side
runs on group 0's clock and the ring ports are timed against it.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Group g clock
     - Ring side clock
   * - func
     - 0
     - 0
     - ``clk``
     - ``ring_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk_g``
     - ``scan_clk_0``
   * - capture
     - 1
     - 0
     - two pulses of ``clk``
     - group 0 clock

Each mode's constraints fix ``test_mode``, ``scan_en`` and the group clock selection by case analysis. The group clock
selection changes only when ``scan_en`` changes. The tester changes ``scan_en`` only while every shift clock is low, and
the capture controller's gates are closed except during its two pulses, which end before the tester may raise
``scan_en`` again (see Capture wait). Both inputs of each selection are therefore low when it switches, and no group
clock can glitch.

Uncertainty is 35 ps for setup and 8 ps for hold on every clock, with 5% OCV. Each group's clock tree reaches its two
tile ``clk`` pins through the channels and is balanced against the tile's own insertion delay of 179 ps, with 11.8 ps
of skew inside the tile (tile run 02), so that the skew between any two group clocks at the tile pins, with the derate
on their non-common paths, stays within the 35 ps allowance used under Timing budgets.

Shift stagger
~~~~~~~~~~~~~

No more than one group may switch on a clock edge, because the tester supply and the package cannot take every flop
switching at once. The five shift clocks are spread evenly over the 10 ns period, 2 ns apart, which is the largest equal
spacing and exceeds the required 1.5 ns by 0.5 ns. That 0.5 ns is the limit on the difference in insertion delay between
any two group trees in ``shift``. No group holds more than two tiles' flops, 5,226 of the 23,388 flops on the chains
(22%), so each edge switches at most that share. The shift-mode constraints give each shift clock its real waveform, so
every path between groups is timed with its real offset.

Capture wait
~~~~~~~~~~~~

``scan_en`` is a slow net. In ``shift`` it is timed against the shift clocks with a 4 ns input delay and a two-cycle
setup multicycle path, so the signed-off shift timing proves that a change of ``scan_en`` reaches every flop and clock
gate within 2 x 10 ns - 4 ns = 16 ns. In ``capture`` the capture controller synchronises the fall of ``scan_en`` into
``clk`` and then waits ``CAPTURE_WAIT_CYCLES`` = 24 cycles, 24 x 1.176 ns = 28.2 ns, before the first pulse. The wait
exceeds the 16 ns settling time by 12.2 ns, so no flop can still be in shift at the launch pulse. The synchroniser's two
or three cycles come on top.

The whole capture takes at most 3 + 24 + 2 = 29 ``clk`` cycles, 34.1 ns, from the fall of ``scan_en``. The tester must
therefore keep ``scan_en`` low for longer than that, and the integration notes ask for 50 ns.

Resets
------

Each clock domain has a reset synchroniser with asynchronous assertion and synchronous release, two flops deep, behind a
wrapper. Every other flop uses a synchronous reset from the synchronised copy, because ASAP7's scan flops have no
asynchronous reset. The core reset reaches each tile through one register stage on the tile's entry, and inside the tile
it is a one-cycle path like any other. The configuration clock gates open while the core reset is asserted. In test
modes the synchronisers are bypassed by ``test_mode``, so the reset ports act directly.

The stream ports' ``tready`` and ``tvalid`` take the core reset from the register stage that also resets the stream
FIFOs, so they change only after ``clk`` edges and fall on the edge before the FIFOs clear.

The ring side sees the core reset through two stages. A synchroniser in the ring domain, cleared asynchronously by the
core side's synchronised reset, catches a core reset of any length and never releases before the core side. Two more
flops on ``ring_clk`` give the ring side's view, which changes only at ``ring_clk`` edges, so every flop of the reply
slot sees one value. The ring side answers every request for this cluster busy while that view is asserted and drops a
request that it has taken. A request taken before the view falls could still reach a core side that has already left a
short reset, so the core side comes out of reset with its busy level high and ignores requests until its own
synchronised copy of the view has fallen and risen again with no request pending. This holds for any ratio of the two
clocks at which ``clk`` has an edge while the view is asserted, which lasts at least two ``ring_clk`` cycles. What a
reset of one domain alone does to the other, to requests in progress and to the stream ports is given
in the interface specification, section Resets.

Scan and shift groups
---------------------

Flops are replaced by scan flops after the floorplan and stitched by location after a first global placement. A chain
never leaves its shift group, so no chain hop sees the stagger. A group 1 to 4 chain runs through tile ``r0c(g-1)``,
then through the channel into tile ``r1c(g-1)``, then to its ``scan_out``. Group 0 chains run through the cluster's own
flops. Every chain starts at a ``scan_in`` port and ends at a ``scan_out`` port on the south edge. The hop between the
two tiles of a group is a hold path at the fast corner, and it is fixed with buffers in the channel. ASAP7's scan flop
has only an inverted output, so the chain description gives each chain's inversion parity with its length.

The chains must be within 10% of each other in length, and ``TILE_SCAN_CHAINS`` (T) and ``TOP_SCAN_CHAINS`` are set from
the flop counts of synthesis. The tile has 2,613 flops with five PEs (tile run 02) and the cluster's own logic 2,499
(cluster run 01). The capture controller's nine flops and the reset synchronisers' flops stay off the chains, which
leaves 2,484 in group 0. A group 1 to 4 chain then holds 2 x 2,613 / T = 5,226 / T flops and a group 0 chain 2,484 /
``TOP_SCAN_CHAINS``. The spread is the longest chain's excess over the shortest:

.. list-table::
   :header-rows: 1

   * - T
     - Tile group chain
     - Top chains
     - Top chain
     - Spread
   * - 3
     - 1,742
     - 2
     - 1,242
     - 40%, fails
   * - 4
     - 1,306 to 1,308
     - 2
     - 1,242
     - 5.3%
   * - 6
     - 871
     - 3
     - 828
     - 5.2%

The package sets ``TILE_SCAN_CHAINS`` = 4 and ``TOP_SCAN_CHAINS`` = 2, 18 chains in all (``CLUSTER_SCAN_CHAINS``), which
meet the target with fewer scan pins than six tile chains. Each tile's four chains hold 653, 653, 653 and 654 flops
(tile run 02), so the group 1 to 4 chains hold 1,306 or 1,308 flops and the two group 0 chains 1,242 each. A load takes
1,308 shift cycles, 13.1 us.

FIR mapping and throughput
--------------------------

The throughput workload is a 40-tap FIR, one tap per PE, eight tiles of five PEs. Samples enter at ingress 0, two to a
word. The chain visits the tiles in the order ``r0c0``, ``r1c0``, ``r1c1``, ``r0c1``, ``r0c2``, ``r1c2``, ``r1c3``,
``r0c3`` and the five PEs of each, and leaves at egress 0. PE k runs the tap operation with coefficient h(k). It takes
the sample x(n-k) on A and the partial sum y(k) on B, and computes y(k+1) = y(k) + h(k) x(n-k). PE 0 takes B as the
constant 0, and the last PE has its forward output disabled.

PE k's forward output sends x(n-k-1) from its delay register to PE k+1's A, and its result goes to PE k+1's B. Both
leave at the same edge, so the two paths between any pair of PEs hold the same number of tokens and every buffer can
pass one token a cycle. At each tile boundary the sample and the partial sum use the two tracks of one side. Every hop
crosses one or two switch boxes, and every PE fires in every cycle, so the FIR gives one output a cycle:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - outputs
     - 850 million a second, one a cycle
   * - multiply-accumulates
     - 40 a cycle, 34 billion a second
   * - ingress and egress words
     - one every two cycles on each port, half of the port's rate
   * - latency from a word into ingress 0 to its first output at the egress FIFO
     - about 205 cycles, 40 hops of 5 cycles and the stream units
   * - taps with ``PE_COUNT`` of 3 or 4
     - 24 or 32, with the same rate

When the stream ends, no token is left behind in the array. An odd count of outputs leaves a low half in the packer,
which a flush writes out. The testbench prints ``FIGURE fir_cycles_per_thousand_outputs N``, the cycles between egress
beats that are 1,000 outputs apart in steady state, which must be 1,000. The tile's sign-off run reads 1,000, with the
steady state from 28,383 to 34,686 ns of the bench run (tile run 03).

Floorplan
---------

Tile
~~~~

``PE_COUNT`` is set from the first synthesis. With four PEs the tile synthesized to 15,463 cells and 2,401 registers
and placed 16,388 cells (tile run 01), so eight tiles and the cluster's own logic would place about 150,000 cells
against the 195,000 asked for. Five PEs bring the whole cluster nearest, and five is the largest count accepted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Cluster's own logic
     - Whole cluster
     - Run
   * - synthesized cells
     - 17,791
     - 9,207
     - 9,207 + 8 x 17,791 = 151,535
     - tile run 02, cluster run 01
   * - registers
     - 2,613
     - 2,499
     - 2,499 + 8 x 2,613 = 23,403
     - tile run 02, cluster run 01
   * - placed cells
     - 19,624
     - 14,232
     - 14,232 + 8 x 19,624 = 171,224
     - tile run 02, cluster run 02

The tile is square, with a core area set from its synthesized cell area, counted with every flop at the area of its
scan twin, at 56% utilization and rounded up to a 0.54 um grid (two placement rows and ten sites), so that both edges
of the core land on rows and sites. A margin of 1.08 um on each side makes the die:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - cell area after the scan swap
     - 17,791 cells
     - 2,614.5 um²
   * - core area at 56%
     - 2,614.5 / 0.56
     - 4,668.8 um²
   * - side
     - square root of 4,668.8 um²
     - 68.33 um
   * - core side on the grid
     - 127 x 0.54 um
     - 68.58 um
   * - die side
     - 68.58 + 2 x 1.08
     - 70.74 um
   * - utilization at the floorplan, with the tap cells
     -
     - 56.2%
   * - placed cells and cell area after routing
     -
     - 19,624 cells, 2,788 um²
   * - utilization after routing
     -
     - 59.75%

All figures are from tile run 02. Flops are 2,613 of the 17,791 synthesized cells (14.7%), and the tile has six clock
gates.

The tile has no regions or fences. Placement is timing- and routability-driven from the fixed pins. It gathers the
switch box's cells between the side pins in the middle of the tile and spreads the PEs' multipliers around them. The
released tile (tile run 09), the low-power tile (tile-lp-04) and the compact tile (tile-c-01) were all placed this way.

The side pins take the middle of each edge. On the south edge the control inputs (clock, reset, clear, ring, strap and
scan inputs) sit west of the side pins, with ``clk`` nearest them, and the control outputs (``idle``, ``cfg_out_valid``,
``cfg_out`` and ``scan_out``) sit east of them. Every tile is placed R0, so each side's pins sit opposite the matching
pins of the neighbour's facing side. Along the east and west edges, from south to north, the order is: track 0 eastward,
track 0 westward, track 1 eastward, track 1 westward. Each group is 16 data bits from bit 0 up, then valid, then ready.
On the east edge the eastward groups are the ``out`` pins and the westward groups the ``in`` pins, and on the west edge
the reverse, at the same heights. The north and south edges follow the same rule from west to east with northward and
southward groups. Side pins are on M4 (east and west) and M5 (north and south) on every eighth track, at a pitch of
0.384 um, so the 72 pins of a side take 27.3 um of its 70.74 um. Every east and west and every north and south pin pair
lines up, 321 signal pins in all (tile run 02).

Signals and supply of the tile use M1 to M6.

Compact tile (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact tile is the low-power tile's netlist in an outline of its own, sized from that netlist by the same
floorplan rule: the cell area with every flop at its scan twin's area, at 56% utilization, the core rounded up to the
0.54 um grid, and a margin of 1.08 um on each side.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - cell area after the scan swap
     - the low-power netlist
     - 2,450.5 um²
   * - core area at 56%
     - 2,450.5 / 0.56
     - 4,375.9 um²
   * - side
     - square root of 4,375.9 um²
     - 66.15 um
   * - core side on the grid
     - 123 x 0.54 um
     - 66.42 um
   * - die side
     - 66.42 + 2 x 1.08
     - 68.58 um
   * - die area
     - 68.58 x 68.58
     - 4,703.2 um²
   * - utilization at the floorplan, with the tap cells
     -
     - 56.2%
   * - utilization after placement
     -
     - 58.7%

All figures are from tile-c-01. The low-power tile in the released outline was 52.7% used at the floorplan, outside the
floorplan check's band, and the compact outline brings it back inside. The pins keep the order, layers and pitch of
the released tile's pin script, so the 72 pins of a side take 27.3 um of the compact tile's 68.58 um.

Cluster
~~~~~~~

The cluster places the eight tiles in a 2 x 4 array with channels of 9.61 um between columns and 9.18 um between rows,
the widest within the 10 um allowed on the placement grid, because the channels carry the group clock branches, the
chain hop between the two tiles of each shift group and the row 1 tiles' south pins. Every tile corner lies on a grid of
0.432 um across and 2.16 um up, a whole number of sites and M5 tracks across and of rows and M4 tracks up, so that every
tile pin lies on a routing track of the cluster (cluster run 01). Bands on the edges hold the cluster's own logic next
to the ports that it serves:

.. list-table::
   :header-rows: 1

   * - Band
     - Width
     - Contents
   * - west
     - 17.28 um
     - ingress FIFOs and splitters, port 0 beside ``r0c0`` and port 1 beside ``r1c0``
   * - east
     - 17.28 um
     - egress packers and FIFOs, port 0 beside ``r0c3`` and port 1 beside ``r1c3``
   * - south
     - 10.8 um
     - ring controller, node 0, test controller, reset synchronisers, the clock entry and the group clock gates
   * - north
     - 2.7 um
     - the ties of the row 1 tiles' north edge

With the tile side S = 70.74 um (tile run 02), a column pitch of S + 9.61 = 80.352 um and a row pitch of S + 9.18 =
79.92 um on the grid:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - width
     - 17.28 + 3 x 80.352 + S + 17.28
     - 346.36 um
   * - height
     - 10.8 + 79.92 + S + 2.7
     - 164.16 um
   * - area
     -
     - 56,858 um²
   * - tiles' share of the area
     - 8 x 5,004.1 um²
     - 70%
   * - cell area of the cluster's own logic, placed
     - 14,232 placed cells (cluster run 02)
     - 1,974.9 um²
   * - utilization of the west, east and south bands
     - 1,974.9 / (2 x 17.28 x 150.66 + 10.8 x 346.36)
     - 22%

Each band has room to spare beyond 56% so that the stream paths to the tiles and the clock gates can be placed at their
ports. The die is 346.36 x 164.16 um (cluster run 01). The clock enters in the middle of the south edge. The ingress
ports are on the west edge, the egress ports on the east, and the ring, scan, test, clock and reset ports on the south
edge, with each group's scan ports below its tile column. The cluster routes signals on M1 to M7 and uses M8 and M9 for
power only.

Compact cluster (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact cluster is the cluster after ECO 1 laid out again around the compact tile, with the same array, ports and
grid, and with bands sized from the cells that they hold. With the tile side S = 68.58 um, the pitches are the widest
on the grid within S + 10 = 78.58 um:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - column pitch
     - 181 x 0.432 um
     - 78.192 um
   * - channel between columns
     - 78.192 - 68.58
     - 9.612 um
   * - row pitch
     - 36 x 2.16 um
     - 77.76 um
   * - channel between rows
     - 77.76 - 68.58
     - 9.18 um

Each band's need is taken from the cells that it held in release 1.3's placed cluster, the cluster after ECO 1
(cluster-lp-01), as counted by ``scripts/cluster_bands.tcl``, which reads a DEF and reports the rows, cells and M7
straps of each band. The horizontal channel held 94.7 um² of cells. West and east rows run the height between the
south and north bands, 146.34 um in the compact cluster, and rows stop 2 um short of each tile (the halo), so a band is
2 um wider than its rows. At 56% of their rows the bands would need:

.. list-table::
   :header-rows: 1

   * - Band
     - Cells in cluster-lp-01
     - Rows in cluster-lp-01
     - Fill
     - Rows at 56%
     - Rows across
     - Band with the halo
   * - west
     - 666.2 um²
     - 2,294.3 um²
     - 29.0%
     - 666.2 / 0.56 = 1,189.6 um²
     - 1,189.6 / 146.34 = 8.13 um
     - 10.13 um
   * - east
     - 511.0 um²
     - 2,294.3 um²
     - 22.3%
     - 511.0 / 0.56 = 912.5 um²
     - 912.5 / 146.34 = 6.24 um, raised to the tap rows' 8 um
     - 10.0 um
   * - south
     - 674.2 um²
     - 2,992.5 um²
     - 22.5%
     - 674.2 / 0.56 = 1,203.9 um²
     - 1,203.9 / 329.94 = 3.65 um
     - 5.65 um

Three floors apply as well. The tap-cell script removes rows under 8 um wide. Every band's rows must lie under
an M7 strap of each net, so that no cell reaches M7 only through the thin M5 straps. The M7 straps are 0.544 um wide,
with one VDD and one VSS strap every 10.8 um, so rows at least 10.8 + 0.544 = 11.344 um wide hold a whole strap of each
net wherever the band lies on the pitch. The clock multiplexers' region, 10.8 um wide in the middle of the south band,
needs a south band of at least 4.32 um. The west band is a multiple of 0.432 um, because the tile origins are counted
from it, and the east band a multiple of the 0.054 um site:

.. list-table::
   :header-rows: 1

   * - Floor
     - West
     - East
     - South
   * - tap rows at least 8 um wide, with the halo
     - 24 x 0.432 = 10.368 um
     - 186 x 0.054 = 10.044 um
     -
   * - rows of 11.344 um under an M7 strap of each net, with the halo (13.344 um)
     - 31 x 0.432 = 13.392 um
     - 248 x 0.054 = 13.392 um
     - any width, since the straps cross the band
   * - the clock multiplexers' region
     -
     -
     - 2 x 2.16 = 4.32 um

The bands are chosen as follows:

.. list-table::
   :header-rows: 1

   * - Band
     - Width
     - Set by
   * - west
     - 13.392 um
     - the M7 straps
   * - east
     - 13.392 um
     - the M7 straps
   * - south
     - 8.64 um (4 x 2.16 um), 24 rows
     - where its cells lie along the edge
   * - north
     - 2.7 um
     - as in release 1.3

The south band keeps 24 rows rather than the 5.65 um that its average fill gives, because its cells are not spread
along the edge. The ring controller, the test controller, the reset synchronisers and the clock entry with the five
group gates sit near the middle and below their tile columns, with about 40 ports along the edge.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - width
     - 13.392 + 3 x 78.192 + 68.58 + 13.392
     - 329.94 um
   * - height
     - 8.64 + 77.76 + 68.58 + 2.7
     - 157.68 um
   * - area
     - 329.94 x 157.68
     - 52,024.9 um², against a goal of 52,500 um²
   * - against release 1.3
     - 56,858 um²
     - 8.5% less
   * - tiles' share of the area
     - 8 x 4,703.2 = 37,625.7 um²
     - 72%

The rows of a 13.392 um band come to 11.34 um on the site grid, 4 nm short of 11.344 um, so the straps over each band
are counted on the floorplan. The floorplan check of the compact cluster (``scripts/cluster_bands.tcl`` on its
floorplan DEF, cluster-c-01) found:

.. list-table::
   :header-rows: 1

   * - Band
     - Rows
     - M7 straps over the rows, VDD and VSS
   * - west
     - 11.34 um wide
     - 1 and 1
   * - east
     - 11.34 um wide
     - 1 and 1
   * - south
     -
     - 30 and 31

The clock multiplexers' region holds its 14 cells, 1.49 um², in 69.98 um² of rows (cluster-c-01).

Spare groups and revision cells (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is release 2.0 with the base that a metal-only ECO needs: groups of spare cells at both levels, and a
revision that a metal change can set. The outlines, bands, channels, tile origins and bump map are release 2.0's and
are set as figures. They are not sized again from the cell area, because the tile's floorplan rule leaves room for
only 2,470.5 - 2,450.5 = 20 um² more cells in the 66.42 um core (0.56 x 66.42² um²) before it steps to a 69.12 um die
of 4,777.6 um², over the goal of 4,710 um² and off the cluster's column pitch.

A spare group holds the cells that a small logic fix usually needs: two inverters and a buffer to invert or repower,
two NAND2 and two NOR2 to gate or combine, an AOI22 and an OAI22 to select a bit, an XOR2 to flip a bit under a
condition, and one scan flop to hold a bit. ECO 1's change (an OR4 and an inverter) fits in one group as two NOR2, a
NAND2 and an inverter. Every cell is RVT at its smallest drive, which keeps the leakage of unused spares to that of
the cheapest flavour:

.. list-table::
   :header-rows: 1

   * - Cells
     - Master
     - Inputs tied
     - Area
   * - ``inv_0``, ``inv_1``
     - ``INVx1``
     - low
     - 2 x 0.0437 um²
   * - ``buf``
     - ``BUFx2``
     - low
     - 0.0729 um²
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2xp5``
     - high
     - 2 x 0.0583 um²
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2xp33``
     - low
     - 2 x 0.0583 um²
   * - ``aoi22``
     - ``AOI22xp5``
     - low
     - 0.0875 um²
   * - ``oai22``
     - ``OAI22xp5``
     - high
     - 0.0875 um²
   * - ``xor2``
     - ``XOR2xp5``
     - low
     - 0.1312 um²
   * - ``dff``
     - ``SDFHx1``, the design's scan flop
     - ``CLK``, ``D``, ``SE`` and ``SI`` low
     - 0.3645 um²
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     -
     - 2 x 0.0437 um²
   * - group
     - 13 cells
     -
     - 1.152 um²

A group's cells are named ``spare_<group>_<cell>``, and its tie cells drive the nets ``spare_<group>_high`` and
``spare_<group>_low``, which hold every input of the group and nothing else. Every output is left unconnected. The
groups are created after the first global placement, once the floorplan's tie-fanout repair and the scan swap are
done, so that the repair cannot give each tied input a tie cell of its own. Their cells are placed on legal sites,
side by side in two rows, and fixed there. The gates and ties are dont_touch. The flop is not, because a dont_touch flop
stops the tree builder, and the spare inventory check shows that no later stage sizes or moves it. A spare flop has
no clock and is in no chain, so the trees and chains are release 2.0's.

Every logic cell of a level (buffers, ties, taps, fill and decaps aside) must lie within 10 um, centre to centre in a
straight line, of a cell of a whole group, on the placed and the final DEF. The grids follow from that reach:

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Worst point
     - Distance to the group's centre
   * - tile core, 66.42 um square
     - 6 x 6, one in the centre of each 11.07 um square
     - a square's corner, 5.535 um from its centre each way
     - 7.83 um
   * - cluster west and east bands, rows 11.34 um wide
     - in the middle of the rows, at most 16 um apart
     - a row's end, midway between two groups
     - 9.81 um (5.67 um and 8 um)
   * - cluster south band, 24 rows, 6.48 um high
     - in the middle of the rows, at most 18 um apart
     - a corner of the rows, midway between two groups
     - 9.57 um (9 um and 3.24 um)
   * - horizontal channel, 9.18 um
     - in the middle of the channel, wherever it holds logic cells
     - the channel's edge
     - 4.59 um across

A 5 x 5 grid at 13 um would leave a core corner 10.2 um from its group, and groups 20 um apart in the bands would
leave the end of a west-band row 10.5 to 11.5 um from either. The tile's grid is even, so no group sits at the core
centre, in the switch box's middle, where release 2.0's tile left its global-route overflow and runs its worst setup
path. A group that falls in a global-route bin filled above 100% in release 2.0's tile (tile-c-01) moves to the
nearest bin below 100%. The cluster also holds one group beside node 0's read multiplexer.

Revision cells
^^^^^^^^^^^^^^

The identity register's revision (bits 3 to 0, value 1) comes from four pairs of tie cells beside node 0's read
multiplexer, instead of constants that synthesis folds into the multiplexer. The wrapper ``revision_cells``
instantiates each pair (``u_bit_<n>_high``, a ``TIEHIx1``, and ``u_bit_<n>_low``, a ``TIELOx1``), and bit n takes
the high cell where ``IDENTITY_REVISION`` has a 1 and the low cell otherwise. A metal-only change sets any revision by
moving a bit's net from one cell of its pair to the other. The cells are kept through synthesis, are not duplicated
by the tie-fanout repair, and are placed and fixed beside the multiplexer with the group ``r00``.

The change is the cluster's RTL, but ``rtl/`` must still rebuild releases 1.2 to 2.0, so it is a patch in ``eco/``
applied after ECO 1's to a copy of the sources. The tile's RTL is unchanged.

Hold repair and timing views
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The cluster's flow constraints hold every mode's clocks at once, so both inputs of the test controller's mode
multiplexer are live in the flow, while each sign-off mode selects one. Release 2.1's flow disables the multiplexer's
arc from the capture gate while it repairs timing after the tree and after global routing, so that hold repair times
``clk`` as the functional mode does. That takes the cluster's hold buffers from 1,067 to 590 in otherwise equal
layouts (2.72% of the cell area, cluster-s-01). The tile's threshold step after routing keeps every register path
at 20 ps of slack or more, because the timing views' writer counts some register paths up to 16.6 ps worse than the
timer, which had put the view's minimum period over the clock period.

ECOs on the spares
^^^^^^^^^^^^^^^^^^

A metal-only ECO moves the inputs it needs from a group's tie nets to the nets of the fix and connects the outputs.
Each spare input that it leaves unused stays on its tie net, so no input floats. A spare flop is connected to the
clock and the clock gate of the registers it works with, never simply to the nearest clock leaf. In a band that leaf
can be one of the ingress FIFOs' per-entry gates, which opens once in 16 words. In the tile most leaves are behind one
of 77 gates, and a configuration gate opens only on a ring write. Beside node 0 the nearest leaf can be ``ring_clk``'s,
which would make an unsynchronized crossing. The ECO connects the flop's ``SE`` and ``SI`` into a chain or leaves them
tied, and states the loss of scan coverage. The integration notes list each group's nearest ungated leaf of ``clk``
and, in the south band, of ``ring_clk``.

Power grid
----------

Supply enters only from bumps at 50 um pitch over the whole cluster, VDD and VSS alternating in both directions.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Use
   * - tile
     - M1, M2
     - rails on every row, each net at 0.54 um pitch
   * - tile
     - M5
     - vertical straps, 0.12 um wide, a VDD and VSS pair every 1.8 um
   * - tile
     - M6
     - horizontal straps, 0.288 um wide, a pair every 2.7 um, which are the tile's supply pins
   * - cluster
     - M5, M6
     - the bands' straps, a pair every 5.4 um
   * - cluster
     - M7
     - vertical straps, 0.544 um wide, a pair every 10.8 um, landing on the tiles' M6 pins and the bands' grid
   * - cluster
     - M8
     - horizontal straps, 1.6 um wide, a pair every 10.8 um
   * - cluster
     - M9
     - vertical straps, 1.6 um wide, a pair every 10.8 um, on which the bumps land

The tile's M5 straps are three times as dense as the platform's, because a first estimate over a packed multiplier
gave 2 to 4% of static drop with the platform's grid; they cost about 7 ps of setup (tile run 02).

The IR limit is divided between the two levels, because their drops add. Static drop scales with current, so the limit
at 1.25 times the workload's power is met when the two levels together stay within 3% / 1.25 = 2.4% at the workload's
power:

.. list-table::
   :header-rows: 1

   * - Level
     - Limit at the workload's power
     - At 0.63 V
     - Measured, worst rail
   * - tile
     - 0.6%
     - 3.8 mV
     - 0.070% at 6.77 mW (tile run 03)
   * - cluster
     - 1.8%
     - 11.3 mV
     - 1.45% VDD and 1.16% VSS at 58.6 mW (cluster run 03)
   * - sum
     - 2.4%
     - 15.1 mV
     - 1.52%
   * - sum at 1.25 times the power
     - 3.0%
     - 18.9 mV
     - 1.90%

The cluster takes three quarters of the sum because its current travels tens of micrometres sideways to the bumps, while
the tile's grid only spreads it within 71 um. The same limits hold for the second run, with every chain shifting random
data at 100 MHz. There the tile draws 1.59 mW with 0.012% of drop (tile run 03). The cluster's shift run has been made
only on the first bump array of three rows, with the tiles counted at their FIR power, and read 1.65% (cluster run
03).

The bump array is centred on the die with as many rows and columns as leave no edge more than half a pitch from the
outermost bumps. On the 346.36 x 164.16 um die that is seven columns by four rows, with the first bump (VDD) 23.18 um
from the west edge and 7.08 um from the south edge: 14 VDD and 14 VSS bumps. Each VDD bump serves 2 x 50 x 50 = 5,000
um², about one tile. A first array of three rows left 32 um at the south and north edges, where the cluster's drop
then peaked at 1.93% (cluster run 03).

The compact cluster (release 2.0) takes its bumps by the same rule. Each pad is 16 um across, so it reaches 8 um from
its bump's centre:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic, release 2.0
     - Release 2.0
     - Release 1.3
   * - die
     -
     - 329.94 x 157.68 um
     - 346.36 x 164.16 um
   * - columns and rows of bumps
     - 329.94 / 50 and 157.68 / 50, rounded up
     - 7 x 4, 14 VDD and 14 VSS
     - 7 x 4, 14 VDD and 14 VSS
   * - first bump from the die's south-west corner
     - ((329.94 - 6 x 50) / 2, (157.68 - 3 x 50) / 2)
     - (14.97, 3.84) um
     - (23.18, 7.08) um
   * - pads of the south and north rows beyond the die's edges
     - 8 - 3.84
     - 4.16 um
     - 0.92 um
   * - pads of the west and east columns inside the die's edges
     - 14.97 - 8
     - 6.97 um
     - 15.18 um

A placement one 50 um step away, across or up, swaps VDD and VSS over every bump. The compact cluster's IR drop is
therefore judged at both phases against the same limits, each phase with its own sign-off configuration. Phase 0 is
the cluster as placed, with VDD at the south-west bump, and phase 1 has every bump on the other net.

.. list-table::
   :header-rows: 1

   * - Workload and phase
     - Cluster, VDD and VSS
     - With the tile's drop (the FIR workload at 1.25 times its power)
   * - FIR, phase 0
     - 1.081%, 1.269%
     - 1.53%, 1.74%
   * - FIR, phase 1
     - 1.316%, 1.275%
     - 1.82%, 1.75%
   * - shift, phase 0
     - 0.278%, 0.366%
     - 0.30%, 0.38%
   * - shift, phase 1
     - 0.405%, 0.368%
     - 0.43%, 0.39%

The tile's own drop is 0.140% and 0.127% on the FIR workload (tile-c-01) and 0.021% and 0.017% on the shift
workload. Every figure is within the cluster's 1.8% share and the 3% limit (cluster-c-01 and its phase runs,
runs/cluster_06_compact.rst).

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Left inside
   * - tile side inputs and outputs
     - input 380 ps, output 385 ps
     - see below
   * - stream ports
     - 530 ps in and out, against ``clk``
     - 611 ps from pin to register and from register to pin
   * - ring ports
     - 5 ns in and out, against ``ring_clk``
     - 5 ns, less uncertainty
   * - scan ports
     - 4 ns in and out, against the chain's shift clock
     - 6 ns, less uncertainty
   * - ring ports in ``shift`` and ``capture``
     - 40% of group 0's clock period
     - 60%, less uncertainty
   * - other ports in the cluster
     - 40% of their clock's period
     - 60%, less uncertainty

Ready is combinational across tiles, so the neighbour port delays together take 380 + 385 = 765 ps of the 1,176 ps
period, 65%. A path that enters a tile on one side and leaves it on another has the rest:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - through a tile
     - 1,176 - 380 - 385
     - 411 ps
   * - after setup uncertainty
     - 411 - 35
     - 376 ps
   * - nominal delay after the 5% derate
     - 376 / 1.05
     - 358 ps

The port delays alone would let one tile spend 1,176 - 385 - 35 = 756 ps from a register to a side output, and its
neighbour 1,176 - 380 - 35 = 761 ps from a side input to a register. Both tiles would pass on their own while the path
between them needs 1,517 ps of the 1,141 ps available. So each tile's constraints also bound its own shares. A register
to a side output gets 380 ps and a side input to a register 385 ps, each less a 35 ps allowance for the skew between
group clocks, because east and west neighbours are in different shift groups and their clocks part at the group
selection. The output share leaves out the launching register's clock latency, because the neighbour's input delay
counts from the mean clock arrival, and the input share includes the capturing register's setup:

.. list-table::
   :header-rows: 1

   * - Path
     - Arithmetic
     - Budget
   * - register to side output in one tile
     - 380 - 35
     - 345 ps
   * - side input to register in one tile
     - 385 - 35
     - 350 ps
   * - register in one tile to register in its neighbour
     - 345 + 350, against 1,141
     - 695 ps, 446 ps to spare
   * - register, feed-through tile, register
     - 345 + 376 + 350, against 1,141
     - 1,071 ps, 70 ps to spare

The bounds are needed for the path through a feed-through tile. Its middle tile meets its own 376 ps, which the tile's
clock constraints hold without a bound of their own, but the path also holds a share of each outer tile, and without the
bounds those shares could take up to 756 and 761 ps. The 70 ps left on that path cover the two channel hops of 9.61 um
and the skew between the launching and capturing group clocks. The same sums hold for the ready path, which runs the
other way through the same three tiles. Next to a stream port the splitter or packer takes the place of the outer tile,
with the same 345 or 350 ps. The cluster is timed with the tiles' views and also flat, with both netlists and their
parasitics, in every mode at the slow and fast corners. The flat run is the binding check.

.. list-table::
   :header-rows: 1

   * - Timing run
     - Setup slack
     - Hold slack
     - Run
   * - tile, routed, sign-off extraction
     - +2.6 ps
     - +10.7 ps
     - tile run 09
   * - cluster with the tiles' views
     - +131.5 ps
     - +6.9 ps
     - cluster run 06
   * - cluster flat, both netlists
     - +20.9 ps
     - +8.1 ps
     - flat timing run 02
   * - cluster after ECO 1, with the tiles' views
     - +131.4 ps
     - +6.8 ps
     - ECO run 01
   * - cluster after ECO 1 flat, both netlists
     - +20.9 ps
     - +8.0 ps
     - ECO run 01 (``make eco1-checks``)

The flat run passes in every mode with no combinational loop, because every feed-through arc passes a kit AND gate
whose strap the cluster ties, so the disallowed arcs are constant from each tile's input pins to its output pins. Its
worst setup path lies inside a tile, and the worst paths across the tile boundaries are compared with the views-based
run in flat timing run 02. Hold inside a tile reads at most 0.9 ps worse flat than in the tile alone, which the tile's
10 ps hold margin covers. The release runs of 1.1, at commits 2b0e043 and 4c86f44, rebuilt the same layouts from
fresh clones and gave these figures again, and the release run of 1.2 at commit e0b7a94 gave them all, the rows after
ECO 1 included.

Timing exceptions
~~~~~~~~~~~~~~~~~

These are the only exceptions planned. Each constraint file gives the reason beside its exception.

.. list-table::
   :header-rows: 1

   * - Exception
     - Where
     - Reason
   * - case analysis on ``test_mode``, ``scan_en`` and the group clock selection
     - every mode
     - defines the mode, and bypasses the reset synchronisers in test modes
   * - disabled side-to-side arcs of the tile views in the cluster run
     - cluster, every mode
     - the tied straps hold valid, ready and data of those arcs at zero in each tile's strap gates, so the arcs are
       false by construction. The flat run needs no exception for them and fails on any combinational loop that timing
       reports, rather than accepting a loop broken at random
   * - multicycle path on ``edge_west`` and ``edge_east``, two cycles for setup and one for hold
     - tile, every mode
     - the cluster ties both straps, so they never switch. An assertion in the tile checks in every testbench run that
       they hold one value after reset
   * - maximum delay of one ``clk`` period, data path only, on every path between ``clk`` and ``ring_clk``
     - cluster, func
     - the request and reply fields are held steady by the four-phase handshake, and must settle before the
       synchronised request or acknowledge that qualifies them, which comes at least one period of the receiving
       clock after capture. The only other crossings, the core reset's view into the ring domain and back into
       ``clk``, end at two-stage synchronisers
   * - maximum delay on the paths from ``rst_n`` and ``ring_rst_n`` to their synchronisers, and on the core reset's
       copy into the ring domain, no hold check, ending at those flops alone
     - cluster, func
     - assertion is asynchronous and release is synchronised, so only the bound on the delay matters. Every other
       path from the pins is timed normally
   * - multicycle path on ``scan_en``, two cycles for setup and one for hold, against the shift clocks
     - cluster and tile, shift
     - the tester changes ``scan_en`` only while every shift clock is held low for two shift periods before and after
       the edge. A testbench assertion checks that protocol
   * - maximum delay of 345 ps from registers to side outputs and 350 ps from side inputs to registers
     - tile, func and capture
     - the boundary budget above, for paths through a feed-through tile with group clock skew

The tile's ``clk`` is a 10 ns clock in ``shift``, since it is then a shift clock.

Summary of derived figures
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derived under
   * - ``PE_COUNT`` and FIR taps
     - 5 PEs, 40 taps
     - Floorplan, Tile
   * - tile side
     - core 68.58 um, die 70.74 um, 56.2% utilization at the floorplan
     - Floorplan, Tile
   * - cluster outline
     - 346.36 x 164.16 um, channels 9.61 and 9.18 um
     - Floorplan, Cluster
   * - feed-through budget
     - 376 ps, 358 ps nominal
     - Timing budgets
   * - tile's own shares
     - 345 ps out, 350 ps in
     - Timing budgets
   * - margin on a path through a feed-through tile
     - 70 ps
     - Timing budgets
   * - IR limits at the workload's power
     - 0.6% tile, 1.8% cluster
     - Power grid
   * - compact tile side (release 2.0)
     - core 66.42 um, die 68.58 um, 56.2% utilization at the floorplan
     - Floorplan, Compact tile
   * - compact cluster outline (release 2.0)
     - 329.94 x 157.68 um, channels 9.612 and 9.18 um, bands 13.392, 13.392, 8.64 and 2.7 um
     - Floorplan, Compact cluster
   * - bumps over the cluster
     - 7 x 4, 14 VDD and 14 VSS
     - Power grid
   * - bumps over the compact cluster (release 2.0)
     - 7 x 4 from (14.97, 3.84) um, judged at both phases of a 50 um step
     - Power grid
   * - shift stagger
     - 2 ns, 0.5 ns above the 1.5 ns required
     - Shift stagger
   * - ``scan_en`` settling and capture wait
     - 16 ns against 28.2 ns
     - Capture wait
   * - slowest ``clk`` without late replies
     - 170 MHz, or 189 MHz with one more ring register, 200 MHz promised
     - Ring latency
   * - clear duration
     - 4 cycles
     - Clear, run start and flush
   * - chain length
     - 1,242 to 1,308 flops with four tile chains and two top chains, 5.3% spread
     - Scan and shift groups

Verification plan
-----------------

The self-checking testbench of the cluster is written from the interface specification and a reference model. Its runs
are selected with ``+test=NAME``, a random seed with ``+seed=N``, and ``+rounds=N`` repeats a run with the seeds N
upwards, each round from the clock phase and random state that a run of its own would have. Sign-off takes these
twelve runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - the FIR with one tap per PE (40 taps with five PEs) token for token against the model and the FIR formula, the
       identity register, and ``fir_cycles_per_thousand_outputs``. It prints the bounds of its steady state, which
       give the window of the power and IR runs
   * - ``routes``, seed 1
     - two random plans of lanes, forks and joins across the array, topologies 3 and 4, with the ingress valid and
       egress ready rates drawn at random in four phases and one phase of egress stopped, token for token against the
       model, then a flush and the array idle. A directed plan with random stalls on both ends then takes arcs that the
       random plans never take: results sent east and west on track 1, a forward into another PE's B, and a fork
       whose second branch returns through r1c0
   * - ``routes``, seed 2, two rounds
     - the same for topologies 1 and 2 and then, from a fresh reset, 4 and 0, so all five topologies are covered
   * - ``ring``
     - every node 0 register and one PE's registers in every tile, unused bits, read-only and unmapped addresses, node
       numbers above 8, every row of the control register's outcomes, writes refused while running, a busy array
       (a join without B, and routes over cut feed-through arcs whose sources stall and pass nothing) until a flush,
       back-to-back requests with busy replies, requests between frames for other clusters, frames cut short, exact
       latency and replies in their own slot throughout, and a sweep of ``clk`` from 850 MHz down to 200 MHz in which
       no reply is late
   * - ``core_reset``
     - a core reset alone in mid-traffic and during a request (answered busy), requests during the reset answered busy,
       ``tready`` low during it, a word offered during the reset taken first once it ends, and the configuration read
       back cleared
   * - ``ring_reset``
     - a ring reset alone with frames and streams in flight, a write already handed to the core side that still
       lands, a request cut by the reset, a frame that starts one ring cycle before the reset ends, and a request in the
       first ring cycle after it ends
   * - ``flush``
     - an odd token count at egress written out by a flush, an accumulation cut short and restarted, a fork with one
       branch blocked, emptied by a flush and followed by a clean run, a mesh of forks, joins and an accumulation
       under back-pressure, and accumulations of 256 and 17 firings with sparse ingress
   * - ``reconfigure``
     - the FIR with egress stopped until back-pressure reaches the ingress FIFO and then random stalls, followed by a
       random plan written into the configuration that the FIR left
   * - ``latency``
     - the ingress-to-egress latency through pass PEs against the four-cycle ingress bound and the PE pipeline, and
       the cycles each PE adds
   * - ``scan_protocol``
     - two shift and capture patterns with the tester's ``scan_en`` protocol checked by assertion, then functional
       operation again from reset
   * - ``shift_power``
     - 2,000 cycles of all five groups shifting at 100 MHz, staggered by 2 ns, with fresh random data on every
       ``scan_in`` bit at every shift, ``scan_en`` raised and lowered by the protocol, then functional operation from
       reset with no control output unknown. ``scan_out`` is not judged, since the RTL has no chains, but
       ``ring_out`` must move, and only right after a rising edge of ``scan_clk_0``, because the ring side shifts in
       group 0. It prints the bounds of the shift, which give the window of the second power and IR run
   * - ``streams``
     - full and empty FIFOs and their levels, back-pressure from a blocked egress to its ingress FIFO, a disabled
       ingress, and a disabled egress that keeps the array busy until a flush

Both levels' sign-off configurations take the FIR's steady state for power and IR. The second run replaces the
workload, the mode and the window (``make shift-ir``, for the tile and the cluster), against the same limits.

An assertion in every tile checks through all runs that its straps hold one value after reset.

The project's own scripts add the scan shift simulation through every chain on the final netlist with all five groups
staggered, the four-state simulation in which no control output is unknown after reset, the flat timing of the
cluster, and the hold difference between the tile alone and its copies timed flat. The sign-off checks cover the rest.

Five mutants of the last runs cannot be seen at the cluster's ports, so no test kills them. A core reset or a clear
held at 0 in a PE's second pipeline stage (tile 9, cluster 21) changes nothing visible, because reset lasts at least two
edges and clear four, so stage 2 takes stage 1's cleared valid anyway; only ``idle`` falls one cycle later, and node 0
reads it well after that. A PE that forwards into its own A (tile 103) never fires, and no token can wait when the
route is written, since writes apply only to an idle array. Bit 4 of the firing count stuck at 0 on the branch of
operations other than accumulate (cluster 110) is always 0 there, because the count is cleared at every run start and
grows only under accumulate. A west strap gate's data input inverted in a column 1 tile (cluster 7) is masked by the
strap tied low.

The bench of ECO 1 (below) adds to two of these runs. ``flush`` also stops with a low half held at each packer and
with a word kept at each splitter behind a cut route, reads the status before and after the flush, checks that a run
start is refused before it, and starts a run after it. ``core_reset`` also sends six status reads back to back from
before the end of the reset and checks the first one served against the model. The held splitter keeps its whole word
in these steps, because the model cannot predict a stall between a word's two halves, so a splitter that keeps only
its high half is not tested; the RTL sets bit 2 from the same holding flag in both cases. The first status read after
the reset is served within one ring frame of the earliest slot, not in the first cycle exactly. With the released
RTL the patched bench fails ``flush`` at each of the four held states, and the mutant draw of the ECO's run holds no
mutant of the new bit 2 logic, so that check says nothing of it.

The bench of release 2.1.1 (``eco/repair.patch``, after ECO 1's) adds to three runs and to every functional run. A
monitor fails whenever a stream flag moves other than at a rising edge of ``clk``. A checker bound into the ring side
(``tb/ring_view_checker.sv`` in the patch) fails whenever the ring side's view of the core reset moves other than at a
rising edge of its clock, because zero-delay simulation shows no split of the reply slot's flops. The sign-off bench
may not look inside the cluster, so the checker runs in the project's own check ``make check-ring-view``, with the
core and ring reset runs. ``core_reset`` also lets ``rst_n`` fall 532, 100, 300 and 1,000 ps before a ``clk`` edge with an egress word
waiting and an ingress word offered, and checks both transfers at that edge and the flags low after it.
``ring_reset`` also sends core resets shorter than a ring cycle with a run start or reads at each of the first five
``ring_clk`` edges after the fall, and longer ones rising early and late in the ring cycle with reads around the end of
the busy window, each reply checked edge by edge. ``flush`` also stops a 12-PE chain while it drains against a slow
egress (bit 2 clear, every word out with no flush) and keeps a whole word and a high half alone at a splitter (bit 2
set). Every new check was seen to fail on release 2.1's RTL, apart from those that release 2.1 already meets.

A second bench, ``tests/capture_tb.sv`` (``cgra_capture_tb``), checks the capture pulses at the cluster's ports, which
none of the runs above judges: ``scan_protocol`` and ``shift_power`` capture only after shifting and then return to
functional operation through a reset. In test modes the ring side runs on group 0's clock, and with ``ring_in_valid``
low its delay line only passes bytes on, so while it holds distinct neighbours each pulse moves ``ring_out`` to the next
byte. The bench fills the line with counting bytes in functional operation, enters test mode with ``ring_clk`` low, and
checks that ``ring_out`` does not move in 72 ``clk`` cycles with ``scan_en`` low nor while ``scan_en`` is high with no
shift clock running, and that after each of two falls of ``scan_en`` it moves exactly twice, one byte at a time, on
consecutive ``clk`` edges more than 26 and at most 29 cycles after the fall (Scan chains and shift groups, Capture). No
shift clock runs, so the flops keep their functional values with or without chains. It sees group 0's pulses only; the
tiles' groups share the same gated clock but are not observed. Sign-off counts this bench for coverage and mutants in
both cluster configurations, though not at a release, where a mutant that changes only scan mode is set aside by rule
and redrawn, and runs it in neither its bench nor its gate-level check, so ``make check-capture`` runs it in the
simulator on the cluster's RTL and on release 2.1.1's patched copy, in CI and in ``make signoff``. ``make test-checks``
sees it fail on a copy of the RTL whose capture controller counts while it is not armed (``tests/cases/capture``).

Changes after release
---------------------

A change to a released design is made as an engineering change order (ECO). The release's RTL, model, bench,
constraints and flow scripts stay as they are, so that ``make`` still rebuilds the released databases. The RTL and
bench changes of an ECO are a patch in ``eco/``, which ``make`` applies to a copy of the sources, and the ECO itself
is a script on the released routed database. Each ECO has a sign-off configuration of its own with the same locked
limits, a ``[frozen]`` table whose start is the released database, and targets for the cells added and moved and the
nets rerouted, set from the planned change before its run. Its equivalence check compares its netlist with the
patched RTL synthesized afresh.

ECO 1 (release 1.2) makes status bit 2 of node 0 report a held half word (Interface specification, Node 0
registers). In the released netlist the old source of bit 2, the ``clear`` register, enters the read data of
``reply_data[2]`` at one gate input, and that gate reaches no other register. The script finds that input and the
gate at which the array idle reads the four splitter and packer idle flops by tracing the netlist from the registers
by name, and checks both conditions. It adds an OR of the four busy signals (the idle flops' inverted outputs) and an
inverter, moves the gate input to the inverter's output, and places the two gates beside the array idle's gate, in the
nearest run of fill cells over which no other net has an M2 wire, so that routing them moves no wire of the release.
Only the changed nets are routed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ECO 1
   * - cells added
     - 2
     - 2 (``OR4x1``, ``INVx1``)
   * - cells moved or removed
     - 0
     - 0
   * - nets rerouted
     - 7 (the four idle taps, the old ``clear`` net, the two new nets)
     - 7

The low-power tile (release 1.3) is a second implementation of the frozen tile RTL in the released outline, pins and
pin order, signed off under the cluster after ECO 1 without any change to the cluster's layout. Its build is a
variant of the tile's, with its own synthesis script, flow settings, constraints and build folder, so the released
tile rebuilds as before.

- Synthesis turns the enables of the registers into clock gates (``ICGx1``, up to 64 bits a gate). The switch box's
  taken flags and the output buffers' head entries keep their multiplexers, because their enables come from the
  neighbour's ready on the tile's worst paths and they load nearly every cycle. The configuration registers stay
  behind their own gates. Each inferred gate's test enable is ``scan_en``, connected after the floorplan, so every
  chain shifts through the gated flops and in capture each gate follows its functional enable.
- The output buffers' spare entries are gated, and their enables take the neighbour's ready. The low-power tile's
  constraints therefore put the side-input bound (765 ps, the tile's share of a side input's budget) on the paths
  from the side inputs to the gates' enable pins as well as to the register data pins. Synthesis, which reads that
  bound as an exception on every enable, is given it as port delays instead: 791 ps on the side inputs leaves a
  register the same 350 ps, and -26 ps on the side outputs keeps a feed-through's 376 ps.
- Behind the gates the clock tree is shallower. One buffer after the clock port holds the mean insertion within 10 ps
  of the released tile's at SS and FF, because the cluster's trees were balanced to it.
- After the released route ECO, cells with setup slack to spare move one threshold up (SLVT to LVT, LVT to RVT), which
  keeps their footprint and routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Low-power tile
   * - power on the FIR workload, tile
     - at most 6.07 mW (10% below the released tile's 6.7477 mW)
     - 6.062 mW (tile-lp-04)
   * - power on the FIR workload, cluster after ECO 1
     - at most 52.81 mW (its own 4.25 mW and eight tiles at 6.07 mW)
     - 52.718 mW (cluster-lp-01)
   * - mean clock insertion against the released tile's, SS and FF
     - within 10 ps
     - -8.7 ps, +3.5 ps
   * - the cluster's cells added, moved, nets rerouted
     - 0, 0, 0
     - 0, 0, 0 (``[frozen]`` on ECO run 01's layout)

The compact derivative (release 2.0) lays the low-power tile's netlist out in an outline that the tile's floorplan
rule sizes from it, and lays the cluster after ECO 1 out again around that tile with bands sized from their cells. Its
RTL, constraints and ports, with the order of the pins along each edge, are those of release 1.3, and its build
folders and flow settings are its own, so the released layouts rebuild as before. Its sizes are derived under
Floorplan, Compact tile and Compact cluster, and its bumps under Power grid. Both levels passed sign-off (tile-c-01
and cluster-c-01), and release 2.0 was the hand-off from the commit that recorded those runs until release 2.1.

Release 2.1 adds spare groups to both levels of release 2.0 and takes the cluster's revision from tie cells, in
release 2.0's outlines, pins and bump map (Floorplan, Spare groups and revision cells). Its revision patch is applied
after ECO 1's to a copy of the sources, and its build folders, hooks and configurations are its own, so releases
1.2 to 2.0 rebuild as before. Both levels passed sign-off (tile-s-01 and cluster-s-01), and release 2.1 was the
hand-off from the commit that recorded those runs until release 2.1.1.

Release 2.1.1 repairs four faults of release 2.1's cluster (Design review, Cluster repair): the stream flags take the
registered core reset, the ring side sees the core reset only at ``ring_clk`` edges and the core side resumes after a
core reset only once the ring side has seen it (Resets), status bit 2 waits for the tiles to be idle, and the bound on
the reset pins ends at the flops that its reason names (Timing exceptions). The RTL, model and bench changes are
``eco/repair.patch``, applied after ECO 1's and the revision patch to a copy of the sources. Since the change adds
flops and a state, the cluster is laid out again once from the repaired sources around release 2.1's unchanged tile,
with release 2.1's hooks, outline, bands, spares and bump map (``flow/cluster_repair``, ``signoff/cluster_repair.toml``,
constraints ``cluster_repair_*.sdc``). Release 2.1's RTL, bench, constraints and scripts stay as they are, so releases
1.2 to 2.1 rebuild byte for byte. The identity register still reads revision 1, so a host cannot tell release 2.1.1 from
release 2.1 by it; release 2.1.1 replaces release 2.1 in the hand-off.
