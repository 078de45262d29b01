Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it and
recomputing its budgets. A second review then worked through the interface, the ring and the test modes. Each row gives
a failing case that was shown, its severity, the fix now in the specification and the interface specification (or the
reason for none), and the testbench run, assertion or check that covers it. Testbench runs are named by their
``+test=`` argument, sign-off checks by what they check, and the project's own checks are the flat timing of the cluster
and the scan shift simulation. Every row is closed.

.. list-table::
   :header-rows: 1
   :widths: 40 12 30 18

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A zero token preloaded in PE k+1's A buffer makes the forward path one token longer than the partial-sum path.
       With two-entry buffers that register ready, one buffer then starts every cycle full, and the FIR settles at three
       outputs in four cycles (1,750 cycles per 1,000 outputs in a cycle model).
     - blocks a requirement
     - The forward output sends the A operand of the previous firing from a delay register in the PE, cleared by
       ``clear``. No buffer is preloaded.
     - ``+test=workload`` on RTL and, in the sign-off's gate simulation, on the netlists, with
       ``fir_cycles_per_thousand_outputs`` held to 1,000 (1,000 at the tile's sign-off, tile run 03)
   * - A fork with ungated valid: branch east is ready in cycle n and takes token t while branch north is full, so the
       source keeps t. In cycle n+1 both branches take t, and east holds it twice. A lazy fork instead makes a
       ready-to-valid arc through a third switch box, which the disabled feed-through arcs would hide.
     - serious
     - Eager fork with one taken flag per crossbar output. An output's valid is gated by its taken flag, and the source
       transfers when every enabled branch is ready or has taken the token.
     - ``+test=routes``, with forks whose branches stall independently at random, token for token against the model
   * - After a run that leaves a token or a half word behind, ``idle`` stays low and every later write is refused until
       a core reset, which also clears the configuration. An odd token count at egress leaves a low half that shifts
       every word of the next run.
     - serious
     - Run control and flush at node 0. Writes apply only with ``run`` clear and the array idle, where idle includes
       splitters and packers. Flush empties buffers, pipelines, splitters and packers, writes a held low half with a zero
       high half, and clears the delay registers.
     - ``+test=reconfigure``, ``+test=flush`` (odd token count), and ``+test=ring`` (writes refused while running)
   * - The port delays let one tile spend 756 ps from a register to a side output and its neighbour 761 ps from a side
       input to a register, 1,517 ps against 1,141 ps, while both tiles pass. East and west neighbours also run on
       different group clocks, whose non-common paths cost 30 to 40 ps of derate, and the feed-through figure of 376 ps
       left out the 5% derate.
     - serious
     - Each tile's constraints bound its own shares to 345 ps out and 350 ps in (380 and 385 ps less a 35 ps skew
       allowance), with a written reason. The feed-through gets 358 ps of nominal delay. Flat cluster timing is the
       binding check.
     - sign-off timing and port budgets of each level (tile +2.6 ps, tile run 09; cluster with the tiles' views
       +131.5 ps, cluster run 06), and the flat timing of both netlists with parasitics in every mode at the slow and
       fast corners, +20.9 ps and +8.1 ps, with the boundary paths by class (flat timing run 02)
   * - ``scan_en`` with a 4 ns input delay against one shift clock arrives exactly at the edge of group r+2, leaving no
       setup window, and a change of ``scan_en`` while any shift clock is high gives some groups an extra edge that is not
       staggered.
     - blocks shift sign-off
     - The tester holds every shift clock low for two shift periods before and after each ``scan_en`` edge, and the
       shift-mode constraints give ``scan_en`` a two-cycle setup and one-cycle hold multicycle path with that reason.
     - ``+test=scan_protocol`` assertion, ``+test=shift_power``, and sign-off timing in ``shift``
   * - Configuration flops behind clock gates that open only for a ring write never see a shift edge, so about 200 flops
       a tile pass constants and every chain through them unloads wrong data.
     - blocks sign-off
     - The clock gates' test enable is ``scan_en``.
     - the scan shift simulation through every chain on the final netlist, all five groups staggered
   * - A core reset alone while the SoC sends a write: the ring side takes it, and the core side answers only after the
       reset and applies it to the cleared array. A ring reset alone while a write is on the internal ring: the write
       still lands although it was reported as cancelled.
     - serious
     - The ring side holds a synchronised copy of the core reset and answers busy while it is asserted. A four-phase
       handshake rests low on both sides. A request already handed to the core side completes there, and only its reply
       is dropped.
     - ``+test=core_reset`` and ``+test=ring_reset``, each in mid-request, with an access in the first cycle after the
       reset ends
   * - In test modes the ring flops run on group 0's clock while ``ring_clk`` is defined only in ``func``, so the ring
       ports have no reference clock and are unconstrained.
     - serious
     - In test modes the ring ports are timed against group 0's clock under the default port budget.
     - the sign-off checks of constrained endpoints, clocks and constraints in ``shift`` and ``capture``
   * - The four-cycle ingress bound fails in an ordinary burst, because each word queued ahead adds two cycles.
     - minor
     - The bound is stated for a word accepted into an empty FIFO with the splitter idle and the operand buffer ready.
     - ``+test=latency`` assertion on that case
   * - The planned cells in the limits are twice each estimate, and the size check allows 1.5 times that.
     - minor
     - None. The figure is a ceiling for the size check, because synthesis settings alone move the count by half.
       ``PE_COUNT`` was set to 5 from the first synthesis's counts (tile run 01), and the README reports the counts
       against the estimates.
     - the sign-off size check (the tile's 17,786 cells against 46,000 planned, tile run 03) and the README's cell
       table
   * - A reply sent on the external ring as soon as the core side answers lands on top of a frame that the cluster is
       forwarding for another cluster, and one of the two frames is corrupted.
     - blocks a requirement
     - Every byte leaves exactly ``RING_LATENCY`` ring cycles after it arrived. The reply takes the request's own slot,
       and a reply that is not back in time for its slot is answered late.
     - ``+test=ring``, with back-to-back frames for this and other clusters and a sweep of ``clk`` down to 200 MHz in
       which no reply is late
   * - A core reset while the configuration clock gates are closed gives the synchronous reset no clock edge, so routes
       and PE settings survive the reset and the array runs with the old configuration.
     - serious
     - The configuration clock gates open while the core reset is asserted.
     - ``+test=core_reset``, reading every register back after the reset, and the four-state simulation after reset
   * - The capture controller pulses two or three cycles after its synchronised copy of ``scan_en`` falls, while the fall
       can take up to 16 ns to reach the farthest flops, so some flops capture their scan input instead of the
       functional one.
     - serious
     - The controller waits 24 cycles (28.2 ns) after the synchronised fall before the first pulse. The tester keeps the
       shift clocks low for two shift periods around each ``scan_en`` edge.
     - ``+test=scan_protocol``, sign-off timing in ``shift``, which bounds the settling to 16 ns, the scan shift
       simulation, and the flat timing check in ``capture``, which finds ``scan_en`` at every scan flop and clock gate
       within 1.22 ns of the port and the wait 27.1 ns longer than the settling (flat timing run 02)
   * - Flush and run start sent as ring writes reach the tiles up to nine ring stages apart, so a token moving from a
       cleared tile into one not yet cleared survives the flush, and a tile may fire before its neighbour has cleared.
     - serious
     - Node 0 drives one ``clear`` line to every tile, splitter and packer through the same number of register stages,
       so all units clear on the same edge.
     - ``+test=flush``, flushing in mid-stream and checking the next run against the model
   * - A flush in mid-run leaves taken flags, accumulators and firing counts set. A branch then skips the next token, and
       the first sum or the first emission of the next run is wrong.
     - serious
     - ``clear`` also clears taken flags, delay registers, accumulators and firing counts. Run start is refused unless
       the array is idle, and it asserts ``clear`` as well.
     - ``+test=flush`` and ``+test=reconfigure``, with accumulate operations and stalled forks at the flush
   * - The straps blocked only valid and ready of a disallowed feed-through, while its data still passed. The crossbars
       of neighbouring tiles then still closed combinational loops through data, which flat timing breaks at a place of
       its own choosing and may so hide real paths.
     - serious
     - The straps force the data of a disallowed arc to zero as well, so with the straps tied the arcs carry no value.
       Each strapped arc passes a kit AND gate with its strap, which synthesis keeps, so a tied strap makes the arc
       constant in the netlist and not only in the function. The flat timing run fails on any loop that it finds.
     - the flat timing check, with no loop in any mode and all 624 strap gates present (flat timing run 02), the
       proof of the switch box against the frozen one with the straps free and at all four settings
       (``make prove-switch-box``), and ``+test=ring``, which routes over disallowed arcs that pass nothing
   * - After a stop, a splitter that keeps a high half or a packer that keeps a low half reads like tokens that are
       still draining, because both leave only the array idle low, yet the first needs a flush before the next run
       start and the second only time. Status bit 2 was driven by ``clear``, which no read can return as 1: the core
       side serves one request at a time and takes a read's data in its decide state, on the edge at which a run
       start or flush raises ``clear``. The interface lists bit 2 as unused.
     - minor
     - ECO 1 (release 1.2): bit 2 is half word held, the OR of the splitters' and packers' registered busy state that
       the array idle already reads. The change is a functional ECO on the released routed cluster.
     - ``+test=flush``, which stops with a low half held at each packer and with a word held at each splitter, reads
       the status before and after the flush and starts a run after it, and ``+test=core_reset``, which reads the status
       in the first request slot served after the reset ends; the equivalence of the ECO's netlist with the patched
       RTL synthesized afresh (ECO run 01)

Power recovery
--------------

The plan for the tile's power recovery in release 1.3 (a low-power tile, with the frozen RTL and the released
outline, under the cluster after ECO 1) was reviewed against the requirements, the released records and the
sign-off rules, and changed before any layout. Each row gives the failing case, the fix, and the run or check that
shows it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 30 18

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - An inferred clock gate held open in both test modes: the tile sees ``scan_en`` low in capture as in func and has
       no ``test_mode`` pin, so a gate open in capture is open in func too, and a register whose enable is low would
       capture new data where launch-off-capture expects the functional next state.
     - blocks a requirement
     - Each inferred gate takes ``scan_en`` as its test enable, connected after the floorplan: open in shift,
       following its functional enable in capture. No pin is added.
     - the gate-enable check, which traces every gate's test enable to the ``scan_en`` port (77 of 77 gates on
       tile-lp-04; the copy with one test enable left open fails), and the shift simulation with its capture step on
       the final netlists, which finds every chain shifting through the gated flops and no unknown bit after the
       capture (18 chains, 1,326 bits, 6,389 bits changed by the capture, cluster-lp-01); it does not compare each captured value with the functional next state
   * - Gating the elastic buffers' spare and head registers moves the ends of the tile's worst path family (pop from the
       crossbar's ready, +2.6 ps at SS) to the gates' enable pins, whose clock arrives earlier, and may take those ends
       outside the side-input bound written to register data pins.
     - serious
     - The output buffers' head entries and the taken flags keep their multiplexers. The output buffers' spare entries
       are gated, and the low-power tile's constraints put the side-input bound on every path from a side input to a
       gate's enable pin, with the same 765 ps as at a register's data pin.
     - the gate-enable check in func and capture at SS: 10 of 77 enable pins are reached from a side input, all
       bounded, worst slack 13.0 ps at ``clockgate$_21``; with the tile's own constraints the check fails (tile-lp-04)
   * - A kept outline with a smaller netlist: utilization falls below the floorplan check's band of 56% within 2 points
       after about 75 um2 less cell area.
     - serious
     - The outline is kept for the cluster and the SoC. The floorplan check is unchanged, and its miss is listed.
     - the floorplan check on the low-power tile: 52.7% at the floorplan, outside the band, listed in signoff/pending;
       56.9% routed (tile-lp-04)
   * - A missed power goal leaves the tile open, which leaves the cluster open and fails the release bars, while the
       plan promised SIGNOFF PASS. A cluster goal of 52.8 mW is missed by a tile at exactly 6.07 mW.
     - serious
     - The cluster goal is 52.81 mW. A goal missed after three attempts leaves the variant not signed off and release
       1.2 the release, said plainly.
     - the sign-off runs: tile 6.062 mW against 6.07 mW (tile-lp-04, SIGNOFF PASS), cluster 52.718 mW against 52.81 mW
       (cluster-lp-01, SIGNOFF PASS)
   * - A clock tree built for power moves the tile's insertion delay away from the 179 ps to which the cluster's frozen
       trees were balanced, and every path between the cluster's own flops and the tiles shifts with no cell left to
       repair it.
     - serious
     - The low-power tile's mean insertion is held within 10 ps of tile-09's at SS and FF, by a buffer after its clock
       port, before the cluster run; the cluster's tree is not changed.
     - ``make tile-low-power-insertion``: mean insertion 207.9 to 199.2 ps at SS and 109.3 to 112.8 ps at FF
       (tile-09 to tile-lp-04); flat timing of the boundary paths in func: at least 164.7 ps of setup at SS and 48.4 ps of hold at FF by class (``make flat-boundary``, 164.4 ps and 48.4 ps with the timer's default); flat timing of both netlists: setup +12.8 ps at SS and hold +8.0 ps at FF, with every input of a gate timed alone (runs/cluster_05_low_power_tile.rst, flat timing settled)

Compact derivative
------------------

The plan for the compact derivative in release 2.0 (the low-power tile in an outline sized at 56%, and the cluster laid
out again around it with narrower bands) was reviewed against the requirements, the specification, the flow's scripts
and the sign-off rules, and the plan was changed to the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 30 18

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The tile's side was taken from the floorplan check's 52.7% of 4,703.2 um² (2,478.6 um²), which counts the 764
       tap cells that the floorplan rule leaves out. The plan's core of 66.96 um and die of 69.12 um are one grid step
       too large, about 55.3% used, and a tile side held to the cluster's 0.432 x 2.16 um grid leaves no outline
       between 59% and 5,081 um². The cluster figures built on that side put the channels off the grid.
     - serious
     - The outline is the one that the floorplan rule prints for the low-power netlist: core 66.42 um, die 68.58 um,
       56.2% at the floorplan. Only the tile origins sit on the cluster's grid. The goals are a tile of at most
       4,710 um² and a cluster of at most 52,500 um², which would be 53,981 um² with release 1.3's channels and bands.
     - the floorplan rule's printed figures and the floorplan check on tile-c-01 (56.2%), and the cluster's
       ``die_area_um2`` goal in the sign-off of cluster-c-01
   * - A missed goal leaves release 1.3 the release, but the plan moved the one hand-off folder, the integration notes
       and the release bars of ``make signoff`` to the derivative, so the hand-off would describe an outline and a bump
       map that no signed-off GDS has.
     - serious
     - Release 1.3's hand-off stays the default until the commit that records release 2.0's SIGNOFF PASS. Until then
       release 2.0's views and documents go to folders and sections of their own.
     - ``make views`` and ``make signoff`` served release 1.3 up to commit 3939b66, which records release 2.0's
       SIGNOFF PASS at both levels; the next commit made release 2.0 the default and moved release 1.3's views and
       tables to folders of their own (``make views-1.3``, ``make signoff-release-1.3``)
   * - Bands sized from their cells alone can fall below what the supply grid needs. With west and east bands of
       10.368 and 10.044 um, the east band's rows (318.66 to 326.70 um) lie under an M7 strap of one net only, and the
       other net's cells reach M7 through 0.12 um M5 straps that run 75 to 150 um to the south band. The tap-cell
       script also removes rows under 8 um wide, and the clock multiplexers' region needs a south band of 4.32 um.
     - serious
     - Each band's width is derived within three floors: an M7 strap of each net over every band (or each counted on
       the floorplan), the tap rows' minimum and the region's height. Band rows, straps and grid are checked on the
       floorplan before the first whole run.
     - ``scripts/cluster_bands.tcl`` on the compact cluster's floorplan (``make cluster-compact-bands``): rows
       11.34 um wide under one strap of each net in the west and east bands; the worst drop of each band at both
       phases (``scripts/band_drop.py``), at most 1.316% in the west band (runs/cluster_06_compact.rst)
   * - The smaller outline takes the same 7 x 4 bumps at a new offset, and the signed-off map holds only for instance
       origins 100 um apart, so the SoC's slot stays 350 or 400 um by 200 um, and a placement at an odd 50 um step
       swaps VDD and VSS under a map that was never signed off. The outer pads overhang the die by 3 to 5 um.
     - serious
     - The IR drop is run at both bump phases of a 50 um step (as placed, and with VDD and VSS swapped), each with its
       own sign-off configuration. The integration notes state which placements are signed off, the pads' overhang
       and the slot that the SoC gains.
     - IR runs at both bump phases on the FIR and shift workloads (``make compact-ir-phases``): worst 1.316% of the
       1.8% share, on VDD at phase 1 (runs/cluster_06_compact.rst), given in the README
   * - Smaller points. The specification said that the tile's floorplan script gives the PEs and the switch box
       regions, but no script does and no release used them. The control pins are not all in the west part of the
       south edge, since the pin script puts the outputs east of the side pins, and the released tiles share that
       script. Chains never hop between groups, only between the two tiles of a group. CI had no equivalence proof of
       the derivative's tile and no floorplan and scan check of it. The bench row of ECO 1 in the pending list carries
       over.
     - minor
     - The region sentence is corrected. The pin script is reused unchanged. The chain hop is named as the one within
       a group. CI gains both checks. The pending row stays.
     - the corrected sentences of the specification's section Floorplan, Tile, flow/tile/pins.tcl reused unchanged, the
       chain-hop wording, CI's new steps (equivalence of the compact tile's placed netlist, and the floorplan and scan
       check of both placed levels), and the ``eco1_bench`` row of signoff/pending carried over

ECO-ready base
--------------

The plan for release 2.1 (spare groups, revision cells and the cluster's hold buffers, in release 2.0's outlines) was
reviewed against the requirements, the released records, the flow's scripts and the sign-off rules, and the plan was
changed to the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 30 18

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Spares added after synthesis reach the tile's floorplan rule. The 66.42 um core holds at most
       0.56 x 66.42² = 2,470.5 um² of cells and the netlist has 2,450.5 um², so 25 groups of about 1.15 um² step the rule
       to a 69.12 um die (4,777.6 um², over the 4,710 um² goal) and the cluster's column pitch to 79.056 um (about
       52,699 um², over 52,500 um²). The floorplan's tie-fanout repair would also give every tied spare input a tie
       cell of its own, and a dont_touch spare flop stops the tree builder.
     - blocks a requirement
     - Both outlines are set to release 2.0's figures. The spares are created after the tie repair and the scan swap,
       at global placement, and fixed. Gates and ties are dont_touch, flops are not. Release 2.1 has hooks of its own,
       and the scripts of releases 1.2, 1.3 and 2.0 are unchanged.
     - the die figures in sign-off, 4,703.2 um² and 52,024.9 um² (tile-s-01, cluster-s-01); the 2.1 tile's floorplan DEF byte for byte tile-c-01's; ``make check-spare-inventory`` on both levels (36 and 51 groups whole with their own tie pair, 468 and 671 spare and revision cells unchanged from placement to the final DEF); the tree builder leaving the 36 spare flops out (2,613 clock pins, as in tile-c-01); and releases 1.2, 1.3 and 2.0's DEFs compared byte for byte in the release run
   * - The 10 um reach fails at the planned spacing. A FIFO flop at the end of an 11.34 um west-band row, midway between
       groups 20 um apart, is 10.5 to 11.5 um from either. A logic cell in the horizontal channel is about 70 um from the
       nearest group, since no group was planned in a channel. A 5 x 5 grid at 13 um leaves a core corner 10.2 um from
       its group.
     - serious
     - West and east bands at most 16 um apart, south at most 18 um, groups in the horizontal channel wherever it holds
       logic cells, and the tile on a 6 x 6 grid about 11 um apart (7.8 um worst). The check counts sign-off's logic
       cells and measures the straight-line distance to the nearest cell of a whole group.
     - ``make check-spare-reach`` on the placed and final DEF of both levels, every logic cell within reach: worst 7.50 um at the tile (17,118 cells) and 8.81 um at the cluster (9,305 cells, an ingress FIFO flop next to the channel group h00), and its bad case in tests/cases/spare_reach
   * - Any odd grid that meets the reach puts a fixed group at the tile's core centre, in the switch box's middle, where
       tile-c-01 left all 41 tracks of its overflow (tightest bin 108%) and where the worst setup path (+1.4 ps, from
       ``w_out_ready[0]`` through the fork's ready) runs.
     - serious
     - An even 6 x 6 grid with no group at the centre. A group in a bin above 100% of tile-c-01's congestion map moves
       to the nearest bin below it. A run with more overflow than 41 tracks or less setup than release 2.0's is stopped
       and read.
     - tile-s-01's global route (runs/tile_07_spares.rst): 20 tracks of overflow against tile-c-01's 41, the tightest area at 107% against 108%, setup +11.5 ps at global route; no group lies in a gcell above 100% of tile-c-01's map (the nearest 0.71 um from one), so none moved
   * - An ECO that connects a spare flop to the nearest clock leaf gets the wrong clock. In the west band the nearest
       leaf is one of 32 per-entry FIFO gates, whose flop clocks once in 16 words. In the tile most leaves are behind
       one of 77 gates, and a configuration gate opens only on a ring write, which is refused during a run. Beside node
       0 a ``ring_clk`` leaf makes an unsynchronized crossing.
     - serious
     - The spare inventory in the integration notes names each group's nearest ungated ``clk`` leaf and, in the south
       band, the nearest ``ring_clk`` leaf. An ECO connects a spare flop to the clock and gate of the registers it
       works with. The cluster's layouts hold no per-entry FIFO gate (its only gate is the capture gate), so the
       west band's leaves are ungated, and the rule still stands for the tile's 77 gates.
     - the spare inventory in the integration notes, section Spares for metal-only ECOs (``make spare-leaves``), with each group's nearest ungated ``clk`` leaf and clock in test, and the south band's ``ring_clk`` leaves
   * - The trial change only moved revision pins between tie cells at the cluster. It used no spare gate, touched no
       tile, and with ``--only frozen`` alone it passes even with an open, a short or a DRC marker on the rerouted nets.
     - serious
     - A tile trial puts one group's two inverters in series into a non-critical net beside the switch box's middle.
       Both trials run frozen (base layers), routing, drc, lvs, slack and rtl, each in its own output folder.
     - the tile trial (inverters of t20 in series into ``_12868_``, 2.29 um from the core centre) and the cluster trial (revision 2), each through ``signoff run --only frozen,routing,drc,lvs,slack,rtl`` in its own output folder, with the nets rerouted and the cells moved recorded (runs/tile_07_spares.rst, runs/cluster_07_spares.rst)
   * - The hold goal of 5.5%, called release 1.3's level, is below release 1.3's 5.55%. Removing all 374 data-pin
       buffers leaves about 5.85%, and 5.5% needs about 460 buffers removed, more than the west band gained since
       release 1.3.
     - serious
     - The cause is named from the hold paths first, and the goal is at most 6.0%, spares counted. The hold paths showed
       no per-entry gated clocks: the storage flops are enable flops on 28 ungated leaves, 8 to 22 ps after the
       registers' mean. Most buffers came from the repair after global routing, which saw hold misses that no
       sign-off mode has, because the flow's constraints left both inputs of the test controller's mode multiplexer
       live and compared the capture gate's late branch with ``clk``'s early one. The 2.1 flow times only the
       functional branch during repair.
     - ``scripts/hold_buffers.py`` on cluster-s-01's final DEF: 590 buffers, 2.72% of the cell area with the spares counted (release 2.0: 1,766, 7.45%), by band in runs/cluster_07_spares.rst, and sign-off's hold in every mode

Cluster repair
--------------

Four faults of release 2.1's cluster were shown after its release, each with a case worked through the RTL and the
constraints. They are mended in release 2.1.1, whose cluster is laid out again once from the repaired sources.

.. list-table::
   :header-rows: 1
   :widths: 40 12 30 18

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A chain from ingress 0 to egress 0 with ``m0_axis_tready`` low and four words on the unrouted ``s1_axis``: about
       200 cycles later ``m0_axis_tvalid`` and ``s1_axis_tready`` are high, and when ``rst_n`` falls 532 ps before a
       ``clk`` edge all four stream flags fall at once, with no edge of ``clk``. A master or sink of the SoC that is
       not in reset samples a signal of no fixed phase and can take a word twice or lose one. The flags took the
       core reset synchroniser's output, which ``rst_n`` clears asynchronously.
     - serious
     - The flags take the registered core reset that also resets the FIFOs, so they fall after the first ``clk``
       edge after ``rst_n`` falls. A transfer on that edge still takes place and the interface says so.
     - ``+test=core_reset`` (the case at four offsets of the fall, the transfers at edge A) and a monitor in every
       functional run that fails when a flag moves between ``clk`` edges
   * - A node 0 read whose reply slot resolves at a ``ring_clk`` edge while ``rst_n`` falls within that edge's setup
       window: the ring side's copy of the core reset, cleared asynchronously, turns the slot's status from ok to busy
       and its data select off, and each flop of the slot settles on its own, so the reply can leave ok with mixed
       data, or a refusal as ok or late. A register stage alone is not enough: a run start taken in the ring cycle
       after a core reset shorter than that cycle reaches the core side after it has left reset and sets run, while
       the ring side answers busy.
     - serious
     - The ring side's view of the core reset passes two more flops on ``ring_clk``. The core side comes out of reset
       busy and takes no request until its own copy of that view has fallen and risen with no request pending, so a
       request taken before the view fell is never carried out, for any clock ratio at which ``clk`` has an edge while the view is low.
     - ``make check-ring-view``, a checker bound into the ring side that its view changes only at ``ring_clk`` edges (fails on release 2.1);
       ``+test=ring_reset``: run starts taken one and two edges after a short core reset, busy with run still clear,
       and the busy window after the reset edge by edge
   * - A chain of 12 pass PEs from ingress 0 to egress 0, 30 words in, egress ready one cycle in 30, then a stop: the
       status reads 0x5c, busy with bit 2 set, and 20 more words then leave with no flush. A host that follows the
       configuration procedure flushes them away, because a packer holds a low half between the two tokens of every
       word while the array drains.
     - serious
     - Bit 2 is qualified by every tile's idle flag over the array idle's two-cycle history. The interface's bit 2
       sentence and its timing, and the integration notes' procedure, state the bit as built.
     - ``+test=flush``: the case above with every word checked and no flush, and bit 2 set for a splitter that keeps
       a whole word, one that keeps its high half alone and a packer that keeps a low half
   * - The functional constraints bound every path from ``rst_n`` to one period and cut its hold, while the written
       reason names only the paths to the synchronisers and to the core reset's copy in the ring domain. The bound
       also covered the combinational paths to the four stream flags, timed with no hold check.
     - minor
     - The bound and the hold cut end at the flops that the reason names. Every other path from the pins is timed
       normally.
     - ``make check-reset-bounds``, which fails on release 2.1's netlist and constraints and passes on the repair's
