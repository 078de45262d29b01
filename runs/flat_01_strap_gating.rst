Flat timing run 01: straps merged into compound gates
=====================================================

The project's flat timing check read both levels' final netlists from the flow with their parasitics, linked the
cluster with the eight tiles, and timed every mode at SS and FF. Every endpoint was constrained, but the timer had to
break 82 combinational loops in each mode (13 on the synthesized netlists), and false paths through up to five tiles
were timed:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func
     - -213.7 ps
     - +1.6 ps
     - +345.4 ps
     - -5.5 ps
   * - shift
     - +500.5 ps
     - +1.6 ps
     - +823.8 ps
     - -0.85 ps
   * - capture
     - -216.2 ps
     - -19.8 ps
     - +342.6 ps
     - -15.7 ps

The worst setup path is the ready chain from the egress 1 FIFO's full flag through tiles r1c3, r0c3, r0c2, r0c1 and
r0c0 into the ingress 0 splitter, a path that the straps make false. The RTL gates data, valid and ready of every
disallowed feed-through arc with the straps, but synthesis merges the strap into compound gates (AND4, AND5, OA332)
together with live signals. The timer finds loops without regard to constants and breaks each at an arc where its
search closes, so a strap cuts a loop for the timer only if the arc stays constant from the tile's input pin to its
output pin.

A restructured switch box was tried in a separate tree: kit AND cells on every side input and on the side-to-side
route selects, each path ending in one kit OR, proved equal to the committed switch box by induction and by 20,000
random cycles under all four strap settings. It left no loop that the straps do not hold constant on the synthesized
netlists (func mode), but seven of the twelve bench runs failed in Verilator, which evaluated the false combinational
cycles that the packed source and output vectors create between tiles in a fixed order and lost tokens. Its tile
synthesis also missed the clock by 32 ps on ``edge_east`` to ``w_in_ready[1]``, because the straps are timed as
ordinary inputs. It was not adopted. The next attempt splits the switch box's side and PE ports into separate vectors,
so that the simulator sees no false cycles, and states the straps as static inputs in the tile's constraints.

The hold misses are separate: ``scan_in[16]`` into an ingress FIFO flop in func (-5.5 ps, since fixed by holding the
scan inputs by case analysis in the functional modes), a chain hop inside the tile in shift at FF (-0.85 ps, inside
the 4 to 6 ps by which hold in a block reads worse flat than alone), and ``ring_in_valid`` in capture (-19.8 ps).
