Cluster run r-01: the cluster repair (release 2.1.1)
====================================================

Release 2.1.1's cluster is release 2.1's laid out again, once, from the sources with ``eco/repair.patch`` applied after
ECO 1's and the revision patch (``flow/cluster_repair``, ``signoff/cluster_repair.toml`` and
``signoff/cluster_repair_phase_1.toml`` on a shared base, constraints ``constraints/cluster_repair_*.sdc``). The tile
is release 2.1's, unchanged: its DEF rebuilt byte for byte as tile-s-01's (``4109d438cb88``), and its whole sign-off
run, repeated with ``--record`` on this layout, gave SIGNOFF PASS with the figures of tile-s-01 (28 checks, 6.047 mW,
setup +5.6 ps, hold +7.6 ps; runs/signoff.csv unchanged). Release 2.1's cluster DEF also rebuilt byte for byte
(``77dcf01f2f1c``, runs/release_2_1_layouts.sha256) and is the ``[frozen]`` start for ports and pin order.

The whole sign-off run of the repaired cluster (``build/signoff/cluster_repair``, with ``--record``, at commit
d99412f) gave SIGNOFF PASS, 30 checks, with both goals met: 52,025 um2 and 52.749 mW (runs/reports/cluster_repair_signoff.txt).

Causes and fixes
----------------

Stream flags. ``s*_axis_tready`` and ``m*_axis_tvalid`` were gated by ``core_rst_n``, the core reset synchroniser's
output, which ``rst_n`` clears without a clock, so all four fell at the fall of ``rst_n``. They now take
``core_rst_n_registered``, the register stage that already resets the FIFOs. The flags fall after the first ``clk``
edge after the fall (edge A); a transfer on edge A takes place, an ingress word then being cleared with its FIFO at
edge A + 1.

Ring side. The ring side used its copy of the core reset, cleared asynchronously, in the request start, the slot's
status, its data select and the request flop, so each of those flops could settle on its own when ``rst_n`` fell near a
``ring_clk`` edge. A two-flop synchroniser on ``ring_clk`` now follows the copy (``u_core_reset_ring_view``), so the
ring side's view changes only at its edges, two edges after the fall. A register stage alone was known not to be
enough: a request taken before the view falls can reach a core side that has already left a short reset. The core
side therefore comes out of reset in a new state, ``CORE_RESUME``, with its busy level high, and leaves it only when
its own synchronised copy of the view (``u_ring_view_sync``) has fallen and risen again with no request pending; the
ring side starts no request while that busy level is high. In zero-delay simulation a request whose last byte arrives
at the sixth ``ring_clk`` edge after ``rst_n`` rises or earlier is answered busy, one at the seventh is served or busy
by the two clocks' phase (served when ``rst_n`` rises 0.6 ns after a ring edge, busy at 9.4 ns), and one at the
eighth is served. Release 2.1 served requests from the third edge after the core side left reset, so the bench's
``reset_cluster`` now waits for the window before its first request.

Status bit 2. ``half_word_held`` was the OR of the splitters' and packers' busy flags, and a packer holds a low half
between the two tokens of every word while the array drains. It is now qualified by every tile's idle flag over the
same two-cycle history as the array idle, which is split into a tile part and a stream part.

Reset bound. The functional constraints bounded every path from ``rst_n`` and cut its hold. The repair's constraints
end the bound and the hold cut at the synchronisers' clear pins (in func) and at the registers (in the test modes,
through the bypass). ``make check-reset-bounds`` reads every path from the pins, with the clear arcs timed:

::

    reset bounds: rst_n, 15 ends, 4 bounded, 4 without hold check, 0 of them outside the named ends
    reset bounds: ring_rst_n, 156 ends, 2 bounded, 2 without hold check, 0 of them outside the named ends
    reset bounds: pass, cluster_repair_func.sdc

On release 2.1's netlist with its functional constraints it fails on 373 ends, ``s0_axis_tready`` and the other three
flags among them (``make try-reset-bounds-bad``).

Tests
-----

Each new check of the bench copy was run on release 2.1's RTL first. These fail there and pass on the repaired RTL:

::

    core_reset: ERROR at 14502.488 ns: stream flags moved to tready 00 tvalid 00 0.644 ns after a clk edge (rst_n 0)
    core_reset: ERROR at 14503.138 ns: no egress 0 word left at edge A, 0.532 ns after rst_n fell
    ring_reset: ERROR at 6755.000 ns: read of 01 at ring edge 6 after rst_n rose (5.9 ns pulse) answered 0, expected busy
    flush:      ERROR at 43635.000 ns: status 5c: bit 2 half word held while tokens drain after a stop is 1, expected 0

The run starts taken one and two edges after a short core reset, and the splitter that keeps a word or its high half
alone, pass on release 2.1 as well, which already met those rules. The checker bound into the ring side
(``tb/ring_view_checker.sv`` in the patch) reported the view moving 7.5 ns after a ``ring_clk`` edge on release 2.1
in the bench's own build. The sign-off command refused it in the bench ("bench reaches inside the design"), so it
runs in the project's own check ``make check-ring-view`` (core and ring reset runs in the simulator: no report on the
repaired RTL, two in each run on release 2.1's, ``make try-ring-view-bad``).

One check was corrected to the specification as written. The first draft of the busy window asked every request
before the eighth edge after ``rst_n`` rose to be busy; the repaired RTL serves the seventh when ``rst_n`` rises early
in the ring cycle, and with two asynchronous clocks one edge always depends on their phase, so the interface states
the seventh edge as either, and the bench checks edges up to the sixth busy, the seventh either, and the eighth served.

Layout
------

The flow is release 2.1's with the repair's sources and flow constraints. Setup at placement was +13.3 ps (the ingress
FIFO's level from ``s1_axis_tvalid``); the repair after the tree brought it to +60.6 ps with 416 hold buffers, and
global routing to +121.5 ps with 236 more. Detailed routing ended with no violation, and global routing with 2 tracks
of overflow on 2 edges, then none. The placement hook made 50 groups, not 51: the horizontal channel's slot at x
117.10 um held no logic cell in this placement, so no group was made there; reach still passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-s-01 (release 2.1)
     - cluster-r-01 (release 2.1.1)
   * - die and core
     - 329.94 x 157.68 um (52,024.9 um2)
     - the same
   * - cells placed at the cluster level, cell area
     - 14,066, 1,962.3 um2
     - 14,040, 1,980.6 um2
   * - spare groups, spare and revision cells
     - 51, 671
     - 50, 658
   * - power on the FIR workload (goal at most 52.81 mW)
     - 52.709 mW
     - 52.749 mW
   * - setup, hold at sign-off (tile views)
     - +88.9 ps, +10.9 ps
     - +126.5 ps (capture SS), +9.5 ps (shift FF)
   * - flat timing, setup and hold
     - +29.0 ps, +7.8 ps
     - +29.0 ps, +7.8 ps
   * - hold buffers (own check), limit under 8%, release 2.1's goal 6.0%
     - 2.72% (590)
     - 2.92% (652)
   * - clock latency, skew, port skew (sign-off)
     - 404.8 ps, 44.5 ps, 10.0 ps
     - 420.7 ps, 44.3 ps, 12.2 ps
   * - wire length (sign-off)
     - 98,228 um
     - 97,232 um
   * - SLVT share, chains
     - 2.8%; 1,242 to 1,308 flops
     - 3.0%; 1,245 to 1,308 flops (spread 4.8%)
   * - spare reach, cluster
     - 8.81 um
     - 8.84 um

The mutant draw of the whole run caught every mutant but the three known survivors (the specification's verification
plan gives each reason); it holds no mutant of the new resume state, the view synchronisers or the tile idle history,
so it says nothing of them.

Own checks, IR and views
------------------------

Release 2.1's own checks ran on the repaired cluster with the repair's constraints (``make repair-checks``,
``check-floorplan-repair``, ``repair-flat-boundary``, ``check-reset-bounds``, ``check-ring-view``), all passing: flat
timing +29.0 ps setup and +7.8 ps hold in every mode, the tile alone and flat within 0.0 ps, the timer within 0.5 ps
of sign-off, flat by class at least 166.4 ps of setup at SS and 69.1 ps of hold at FF (release 2.0: 148.8 ps and
63.7 ps), the shift simulation through 18 chains with no unknown bit after capture, and the four-state simulation of
the RTL and netlists. IR at both bump phases (``make repair-ir-phases``):

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - FIR, phase 0 (sign-off run)
     - 1.089%
     - 1.279%
   * - FIR, phase 1
     - 1.381%
     - 1.276%
   * - shift, phase 0 (13.26 mW)
     - 0.267%
     - 0.349%
   * - shift, phase 1
     - 0.342%
     - 0.328%

With the tile's 0.126% the worst FIR drop makes 1.25 x (1.381 + 0.126) = 1.88% of the 3% limit. The views of release
2.1.1 (``make views``, ``make check-handoff-sdc``, ``make check-views``) had no figure beyond tolerance: 614 tile and
312 cluster figures at SS and FF, including ``s0_axis_tvalid``, which read 10.7 ps at release 2.1.

Not checked
-----------

DRC ran on the sign-off draw (106 of the 528 windows) and on seeds 11 to 16 (``make cluster-repair-drc-seeds``),
each passing with no marker judged: together 332 windows, 62.9% of the die (``make cluster-repair-drc-windows``). Of
the 196 windows left, 174 lie over the tiles, whose own draws cover every window of release 2.1's tile, and 22 over
the cluster's own logic, channels and bands, which no draw has reached. Power leaves 0.06 mW to the goal. No
metal-only ECO was tried on this layout.
