Interface
=========

This page gives every port and register of the cluster and of the tile, and the outcome wherever two requests can meet on
one address or resource. It is written so that a testbench and a reference model can be built from it alone. Constants
named in capitals are in the package ``cgra_pkg``.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``s0_axis_tdata``, ``s1_axis_tdata``
     - in
     - 32
     - ``clk``
     - ingress words
   * - ``s0_axis_tvalid``, ``s1_axis_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``s0_axis_tready``, ``s1_axis_tready``
     - out
     - 1
     - ``clk``
     - low during core reset and while the FIFO is full
   * - ``m0_axis_tdata``, ``m1_axis_tdata``
     - out
     - 32
     - ``clk``
     - egress words
   * - ``m0_axis_tvalid``, ``m1_axis_tvalid``
     - out
     - 1
     - ``clk``
     - low during core reset and while the FIFO is empty
   * - ``m0_axis_tready``, ``m1_axis_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``ring_clk``
     - in
     - 1
     -
     - external ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low
   * - ``ring_in``, ``ring_in_valid``
     - in
     - 8, 1
     - ``ring_clk``
     - external ring from the previous cluster
   * - ``ring_out``, ``ring_out_valid``
     - out
     - 8, 1
     - ``ring_clk``
     - external ring to the next cluster
   * - ``test_mode``
     - in
     - 1
     - static
     - low in functional operation
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - shift when high (with ``test_mode`` high)
   * - ``scan_clk_0`` to ``scan_clk_4``
     - in
     - 1 each
     -
     - shift clock of group 0 to 4
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``CLUSTER_SCAN_CHAINS``
     - the chain's group clock
     - scan chains, described under Scan

Every AXI4-Stream transfer takes place on a rising edge of ``clk`` where ``tvalid`` and ``tready`` are both high. An
ingress port holds no word back from the FIFO once ``tready`` has been seen high; ``tvalid`` may rise and fall freely.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - group clock from the cluster
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk``
   * - ``n_in_data``, ``e_in_data``, ``s_in_data``, ``w_in_data``
     - in
     - 32
     - two incoming tracks, track t in bits 16t+15 to 16t
   * - ``n_in_valid`` ... ``w_in_valid``
     - in
     - 2
     - one bit a track
   * - ``n_in_ready`` ... ``w_in_ready``
     - out
     - 2
     -
   * - ``n_out_data`` ... ``w_out_data``
     - out
     - 32
     - two outgoing tracks
   * - ``n_out_valid`` ... ``w_out_valid``
     - out
     - 2
     -
   * - ``n_out_ready`` ... ``w_out_ready``
     - in
     - 2
     -
   * - ``cfg_in``, ``cfg_in_valid``
     - in
     - 8, 1
     - configuration ring from the previous node
   * - ``cfg_out``, ``cfg_out_valid``
     - out
     - 8, 1
     - configuration ring to the next node
   * - ``clear``
     - in
     - 1
     - synchronous clear of every token and run state, driven by node 0
   * - ``edge_west``, ``edge_east``
     - in
     - 1 each
     - feed-through straps, tied at the cluster. They must hold one value after reset, which an assertion in the tile
       checks
   * - ``idle``
     - out
     - 1
     - registered: no token in any buffer or pipeline stage in the previous cycle
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TILE_SCAN_CHAINS``
     - tile chains

The tile registers ``rst_n`` and ``clear`` once on entry, so both act one cycle after they reach the pins, in every tile
at the same edge. A side transfer on track t of a side takes place on an edge where that track's ``valid`` and ``ready``
are both high. ``ready`` may depend combinationally on ``valid`` of other tracks, never on the same track's ``valid``.

Tile placement and connections
------------------------------

Tiles are named ``u_tile_r<row>c<col>``, row 0 south and row 1 north, column 0 west to 3 east. Neighbours are joined
in both directions: a tile's east output drives the west input of its east neighbour and that neighbour's west output
drives its east input, and a row 0 tile's north output drives the south input of the row 1 tile above it, whose south
output drives the row 0 tile's north input. ``ready`` runs back along each link. Array-edge inputs that carry no stream are tied with ``valid`` low, and array-edge
outputs that carry no stream see ``ready`` low.

.. list-table::
   :header-rows: 1

   * - Stream
     - Tile side and track
   * - ingress 0
     - ``u_tile_r0c0`` west input, track 0
   * - ingress 1
     - ``u_tile_r1c0`` west input, track 1 is tied; track 0 carries the stream
   * - egress 0
     - ``u_tile_r0c3`` east output, track 0
   * - egress 1
     - ``u_tile_r1c3`` east output, track 0

The straps are ``edge_west`` = 1 in column 0 and ``edge_east`` = 1 in column 3, and 0 elsewhere.

Processing element
------------------

Each tile holds ``PE_COUNT`` PEs, numbered 0 upwards. A PE has operand inputs A and B and two outputs, result and
forward. Each of the four has a two-entry buffer that registers its ``ready`` and its ``valid``, so a token written on an
edge is visible at the buffer's output after that edge, and every buffer passes one token a cycle.

A PE fires in a cycle when the A buffer holds a token, the B buffer holds a token or B is configured constant, and the
pipeline can advance. The pipeline has ``PE_PIPELINE_STAGES`` register stages and advances as a whole whenever its last
stage is empty or every enabled output buffer can take a token; otherwise it holds. A firing takes one token from A and,
unless B is constant, one from B. A token written into both operand buffers at edge e, with the pipeline empty and the
outputs free, is visible at the result output after edge e + ``PE_PIPELINE_STAGES`` + 1.

The operations are given with A and B as signed 16-bit values, M as B or the coefficient (``coefficient_select``), P =
A x M as a signed 32-bit product, and ``>>>`` as an arithmetic shift right by ``shift`` (0 to 31). ``sat`` clamps a
signed value to -32,768 .. 32,767.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Result
   * - 0
     - pass
     - A
   * - 1
     - add
     - sat(A + B)
   * - 2
     - subtract
     - sat(A - B)
   * - 3
     - multiply
     - sat(P >>> shift)
   * - 4
     - tap
     - sat(B + (coefficient x A >>> shift)); B sign-extended to 40 bits and the shifted product to 40 bits.
       The tap always takes the coefficient, whatever ``coefficient_select`` says
   * - 5
     - accumulate
     - the accumulator (40 bits, wrapping) adds P at every firing; every ``count``-th firing emits sat(sum >>> shift),
       where sum includes this firing's P, and clears the accumulator. ``count`` = 0 counts as 256
   * - 6, 7
     - reserved
     - as pass

A firing emits when its operation is not accumulate, or when it is the ``count``-th accumulate firing. An emitting firing
writes a result token if ``result_enable`` is set and a forward token if ``forward_enable`` is set, both at the same
edge. The forward token carries the delay register, which holds A of the previous firing (any operation, emitting or
not) and is zero after a clear. Each firing then loads its A into the delay register. A PE with both outputs disabled
still consumes its operands.

The accumulator, the firing count and the delay register are cleared by ``clear`` and by reset. Changing the operation
does not clear them; run start does, through ``clear``.

Switch box
----------

The switch box has ``SOURCES`` sources and ``OUTPUTS`` outputs, each 16 bits of data and a valid bit, numbered as
follows (side codes north 0, east 1, south 2, west 3):

.. list-table::
   :header-rows: 1

   * - Number
     - Source
     - Output
   * - 2 x side + track (0 to 7)
     - the side's incoming track
     - the side's outgoing track
   * - 8 + 2k
     - PE k result
     - PE k operand A
   * - 9 + 2k
     - PE k forward
     - PE k operand B

Each output has a route register with an enable bit and a source select. An enabled output that selects a source number
at or above ``SOURCES`` never carries a token. A source that no enabled output selects sees ``ready`` low, so its
tokens wait.

The fork is eager. Each output o has a taken flag. Its valid is ``source valid and enable and not taken[o]`` (and the
strap rule below). A source transfers when it is valid and every enabled output that selects it has either its
``ready`` high or its taken flag set. An output that transfers without its source transferring sets its taken flag, and
every taken flag of a source clears when the source transfers. So each branch takes every token exactly once, in order,
whatever the order in which the branches become ready. ``clear`` and reset clear every taken flag.

Feed-through arcs are those from a side input to a side output. Such an arc is allowed when its input is on the west side
and ``edge_west`` is high, or when its output is on the east side and ``edge_east`` is high. On an arc that is not
allowed the switch box forces the output's valid low, the source's ready low, and the output's data to zero, so tied
straps cut data, valid and ready alike. A route over such an arc stalls its source forever, so its tokens stay in the
array until a flush and the array does not read as idle. Such a route is a configuration error. The testbench sets one
up only in a directed check that its source stalls, that no token passes and that a flush empties the array.

Data and valid pass the switch box combinationally, and so does ready on the way back.

Tile registers
--------------

Each tile is one ring node with a byte address space. Unused bits read as zero and ignore writes; unmapped addresses
read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
   * - 0x00 + o, for each output o below ``OUTPUTS``
     - route o
     - 7: enable; 4..0: source select (``SELECT_WIDTH`` = 5)
     - 0
   * - 0x1f
     - tile status (read only)
     - 7: idle; 3..0: ``PE_COUNT``
     - 
   * - 0x20 + 8k + 0
     - PE k operation
     - 2..0: operation code
     - 0
   * - 0x20 + 8k + 1
     - PE k control
     - 0: ``b_constant``; 1: ``coefficient_select``; 2: ``result_enable``; 3: ``forward_enable``
     - 0
   * - 0x20 + 8k + 2
     - PE k shift
     - 4..0
     - 0
   * - 0x20 + 8k + 3
     - PE k count
     - 7..0
     - 0
   * - 0x20 + 8k + 4, + 5
     - PE k coefficient, low and high byte
     - 
     - 0
   * - 0x20 + 8k + 6, + 7
     - PE k constant B, low and high byte
     - 
     - 0

Configuration registers are flops behind clock gates. A gate opens for a write to its register group and while the core
reset is asserted, so a core reset clears every configuration register whatever the gates were doing. The gates' test
enable is ``scan_en``.

Configuration ring
------------------

The internal ring is 8 bits wide with a valid bit. It runs from node 0 (the ring controller) through ``u_tile_r0c0``,
``r0c1``, ``r0c2``, ``r0c3``, ``r1c3``, ``r1c2``, ``r1c1`` and ``r1c0`` back to node 0, and each tile registers it on entry.
Tile node numbers follow that order, 1 (``r0c0``) to 8 (``r1c0``). A frame is four consecutive valid bytes:

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - hop count: node number minus one, as sent by node 0
   * - 1
     - operation: 1 read, 2 write, others no operation
   * - 2
     - register address
   * - 3
     - data: write data, or replaced by the read data

A tile counts bytes from the first valid byte after an idle cycle, modulo four. It passes every byte on after one
register stage, and decrements byte 0 by one (modulo 256). A tile whose byte 0 arrives as zero is the target: for a read
it replaces byte 3 with the register's value, and for a write it loads byte 3 into the register. Node 0 sends one frame
at a time and takes the reply when the frame returns.

External ring
-------------

The external ring on ``ring_clk`` carries five-byte frames, the bytes of a frame on consecutive valid cycles; frames may
follow one another with no gap.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - cluster hop count
   * - 1
     - command: 7 response; 5..4 status; 1..0 operation (1 read, 2 write, 0 and 3 no operation)
   * - 2
     - node number, 0 to 8
   * - 3
     - register address
   * - 4
     - data

The controller counts bytes from the first valid byte after an idle cycle, modulo five. Every byte, valid or not,
leaves on ``ring_out`` exactly ``RING_LATENCY`` ``ring_clk`` cycles after it arrived on ``ring_in``. On the way:

* a frame with the response bit set passes unchanged;
* a frame with the response bit clear and a hop count above zero passes with its hop count decremented;
* a frame with the response bit clear and a hop count of zero is a request for this cluster. Its slot leaves as the
  reply: byte 0 zero, byte 1 with the response bit and the status set and the operation kept, bytes 2 and 3 unchanged,
  and byte 4 the read data for a read that succeeded, else the request's data byte.

A frame whose valid falls before its fifth byte passes unchanged, hop count included, and is not taken. The reply
status is one of:

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - ok
     - done; a read returns the value
   * - 1
     - refused
     - a write that met a running or busy array, a run start that met a busy array, a flush while running, or a node
       number above 8. Nothing changed
   * - 2
     - busy
     - another request was still in progress (whatever its node number), or the core side was in reset or had not
       yet resumed after one. Nothing changed
   * - 3
     - late
     - the request was handed to the core side but its reply had not come back in time for the slot. The access may
       have taken effect. This never happens with ``clk`` at 200 MHz or faster

A request is in progress from the moment it is taken until the core side has returned to idle. A request that arrives
meanwhile is answered busy in its own slot, so with requests back to back some are answered busy (every other one with
``clk`` at 850 MHz). In a reply, byte 1 is the response bit, the status in bits 5 and 4 and the operation in bits 1 and 0;
bits 6, 3 and 2 are zero. Frames for other
clusters are never delayed or altered beyond the hop count.

Node 0 registers
----------------

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
   * - 0x00
     - control
     - 0: run; 1: flush (write only, reads zero)
     - 0
   * - 0x01
     - status (read only)
     - 0: run; 1: array idle; 2: half word held; 3: ingress 0 empty; 4: ingress 1 empty; 5: egress 0 empty; 6: egress
       1 empty
     -
   * - 0x02
     - stream
     - 0: ingress 0 enable; 1: ingress 1 enable; 2: egress 0 enable; 3: egress 1 enable
     - 0x0f
   * - 0x03
     - identity (read only)
     - 7..4: ``PE_COUNT``; 3..0: 1
     -
   * - 0x04 to 0x07
     - FIFO levels (read only): ingress 0, ingress 1, egress 0, egress 1
     - 4..0: words held, 0 to 16
     -

Unused bits read as zero. Unmapped addresses read as zero, and a write to them or to a read-only register changes
nothing and is answered ok. A request with no operation is answered ok, or refused for a node number above 8.

Writes to the control register:

.. list-table::
   :header-rows: 1

   * - Written value
     - State before
     - Outcome
   * - run 1, flush 0
     - run clear, array idle
     - run start: ``clear`` is asserted for ``CLEAR_CYCLES`` cycles, then run is set; reply ok
   * - run 1, flush 0
     - run clear, array busy
     - refused
   * - run 1, flush 0
     - run set
     - no change; ok
   * - run 0, flush 0
     - any
     - run is cleared (stop); ok
   * - run 0, flush 1
     - run clear
     - flush: ``clear`` is asserted for ``CLEAR_CYCLES`` cycles; ok
   * - run 0, flush 1
     - run set
     - refused
   * - run 1, flush 1
     - any
     - refused

The reply to a run start or a flush is sent once the clear has ended. A write to the stream register or to any tile
register is applied only while run is clear and the array is idle, and is refused otherwise. Reads are served at any time. The array is idle when every tile's ``idle``, every splitter and
every packer has been idle for the last two cycles and no clear is in progress. Each of these idle signals is
registered once, so a token in flight from one unit to another is always counted in one of them.

Status bit 2 (half word held) is set while every tile has been idle for the last two cycles and either splitter holds a
word or its high half, or either packer holds a low half. After a stop it tells a unit that keeps a word or half word,
which needs a flush before the next run start, from tokens still in the tiles, which read with bit 2 clear. Those drain
with time while the egress ports take words, unless a disabled egress port or a route that cannot carry them holds them,
which needs a flush too. While run is set, the bit can read set for a few cycles while a splitter hands a word to idle
tiles, so it means something only with run clear.

The bit is read from the same registered idle signals as the array idle: the splitters' and packers' as they stand,
the tiles' over their two-cycle history. The core side takes a read's data at the end of its decide cycle, and each
idle signal follows its unit one edge late. So with the tiles idle, if a splitter takes a word (or a packer takes a
low half) at edge e, a read whose data is taken at edge e or e + 1 returns the bit as it was before, and one taken at
edge e + 2 or later returns it set. If the high half leaves the splitter (or the packer writes its word out) at edge
f, reads taken up to edge f + 1 still return the bit set, and from edge f + 2 it is clear unless another unit holds a
word or half word. If the last tile's ``idle`` rises at edge t while a unit holds one, reads taken up to edge t + 2
return the bit clear and from edge t + 3 set. If a tile's ``idle`` falls at edge u, reads taken up to edge u + 1
return the bit as before and from edge u + 2 clear. Bit 2 is clear after a core reset. After a flush it is clear once
every packer has written its low half out, which waits for space in a full egress FIFO.

Clear, run start and flush
--------------------------

Node 0 drives one ``clear`` line to every tile, to the splitters and to the packers, through the same number of register
stages, so every unit clears on the same edges. While ``clear`` is asserted no token enters the array from a splitter or leaves
it into a packer. A token that moves between two buffers of the array in the first cycle of a clear is emptied with
them on the same edge, so nothing of it survives. Clear
empties every operand, result and forward buffer and every pipeline stage, clears every taken flag, delay register,
accumulator and firing count, and empties the splitters. It leaves the configuration and the stream FIFOs as they are.
A packer that holds a low half writes it into its FIFO with a zero high half as soon as the FIFO has space, and is
empty from then on; tokens are not taken during clear.

Run start asserts ``clear`` and sets run only after it has ended, so no tile transfers before all are clear, and the
splitters start from the first cycle of run. While run is set, an enabled splitter takes words from its FIFO and feeds
them to the array. When run is cleared, a splitter offers no further token and keeps any high half that it still holds
until a flush empties it. Such a splitter is not idle, so a run start is refused until a flush. A splitter is idle when
it holds no half word, and a packer is idle when it holds no low half.

Stream ports
------------

Each ingress port has a ``STREAM_FIFO_DEPTH``-word FIFO. ``tready`` is high when the FIFO has space and the core is out
of reset. The splitter takes the oldest word while run is set and the port is enabled, and offers its low half and
then its high half as tokens on its tile track. A word accepted into an empty ingress FIFO, with the splitter holding no
word and the first operand buffer ready, has both its tokens in the first PE operand buffer within four cycles: the FIFO
is written on edge e, the splitter loads the word on edge e + 1, and the two halves enter the operand buffer on edges e
+ 2 and e + 3. Each word queued ahead of it adds two cycles.

Each egress packer takes tokens from its tile track while its port is enabled, pairs them low half first, and writes
the word into its FIFO. ``tvalid`` is high while the FIFO holds a word. An odd token count leaves a low half in the
packer, which only a flush writes out (with a zero high half).

A packer whose port is disabled takes no token, so tokens waiting for it keep the array busy, and the stream register
can then be written again only after a flush.

Full and empty FIFOs: an ingress FIFO that is full drops ``tready`` and loses nothing. An egress FIFO that is full stops
the packer, which drops its ``ready`` to the array, so the array stalls back to the ingress FIFOs. An empty ingress FIFO
stalls only its splitter.

Resets
------

``rst_n`` and ``ring_rst_n`` assert asynchronously and are synchronised to their domains. Flops use synchronous reset
from those synchronised copies.

A core reset alone clears the array, the stream FIFOs, the splitters and packers, run and every configuration register.
``s0_axis_tready``, ``s1_axis_tready``, ``m0_axis_tvalid`` and ``m1_axis_tvalid`` come from flops and change only
after rising edges of ``clk``, never when ``rst_n`` falls. They are low from the first rising edge of ``clk`` after
``rst_n`` falls (edge A) until the reset has ended. A transfer on edge A itself still takes place, since the flags were
high before it: an ingress word is written into its FIFO, which the reset clears on edge A + 1, and an egress word
leaves. No transfer takes place from edge A + 1 until the reset ends.

The ring side keeps forwarding frames with the same latency. Its view of the core reset changes only at rising edges
of ``ring_clk`` and falls at the second edge after ``rst_n`` falls. A request for this cluster whose last byte arrives
at the third rising edge of ``ring_clk`` after ``rst_n`` falls, or later, is answered busy. A request taken at the first
or second edge is never carried out, however short the core reset, and is answered busy in its slot, or late if the
slot has already left. A request already handed to the core side when the core reset asserts is abandoned; its slot is
answered busy if the reset was seen before the slot, else late.

After a core reset the core side resumes only once the ring side's view has shown the reset and released it, and
requests are answered busy until then. With ``clk`` at 850 MHz and ``ring_clk`` at 100 MHz, a request whose last byte
arrives at the eighth rising edge of ``ring_clk`` after ``rst_n`` rises, or later, is served normally. One whose last
byte arrives at the sixth edge or earlier is answered busy, and one at the seventh edge is served or answered busy,
depending on the phase of the two clocks. In silicon each of the four synchronisers on the way can add one edge.

A ring reset alone clears the ring side: the delay line (frames in it are lost and ``ring_out_valid`` is low until new
frames arrive), the byte counter and the request state. A request already handed to the core side completes there and its
reply is dropped, and the core side returns to idle. Until then, requests are answered busy. The core side is not
otherwise affected.

Each reset synchroniser has two stages, so a reset ends on the second rising edge of its domain's clock after the
reset input rises. After the core reset ends, a stream word is accepted in the first cycle. After the ring reset ends, a ring request
whose first byte arrives in the first ``ring_clk`` cycle is served normally.

Test modes
----------

``test_mode`` high selects the test clocks. With ``scan_en`` high each shift group g runs on ``scan_clk_g`` and every
flop of the group shifts. With ``scan_en`` low the capture controller, on ``clk``, waits ``CAPTURE_WAIT_CYCLES`` cycles
after its synchronised copy of ``scan_en`` falls and then passes exactly two ``clk`` pulses to every group (launch and
capture), and passes no more until ``scan_en`` has risen and fallen again. The tester changes ``scan_en`` only while all
five shift clocks are low, and keeps them low for at least two shift periods before and after each edge of ``scan_en``.
Once ``scan_en`` has fallen it stays low for at least 50 ns, so that both pulses have been sent; if it rises earlier,
the pulses not yet sent are not sent. Entering test mode with ``scan_en`` low sends no pulse until ``scan_en`` has risen
and fallen. In test modes the reset synchronisers are bypassed, so ``rst_n`` and ``ring_rst_n`` act directly, and the
ring side runs on group 0's clock. ``rst_n`` low holds the capture controller, which is armed only at ``clk`` edges with
``rst_n`` high while its synchronised copy of ``scan_en`` is high. So ``clk`` must run and ``rst_n`` must stay high from
at least three ``clk`` cycles before the fall of ``scan_en`` until both pulses have been sent.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Group
     - Path
   * - ``scan_in[i]`` to ``scan_out[i]``, i = T(g-1) .. Tg-1, for g = 1 to 4
     - g
     - tile ``r0c(g-1)`` chain i mod T, then tile ``r1c(g-1)`` chain i mod T
   * - ``scan_in[i]`` to ``scan_out[i]``, i = 4T .. 4T + ``TOP_SCAN_CHAINS`` - 1
     - 0
     - the cluster's own flops

T is ``TILE_SCAN_CHAINS``. A chain shifts on the rising edge of its group's clock; ASAP7's scan flop has only an
inverted output, so a chain may invert data between flops, and the scan chain description gives each chain's length
and inversion parity.
