.. ==========================================================================
.. 19_isolation_route.rst
.. Return isolation ECO on release 1.0, routed
.. ==========================================================================

Run 19: return isolation ECO, routed
====================================

Run 19 continues run 18's return isolation ECO on release 1.0's routed
layout (run 17's 5_7_hold_eco.odb, rebuilt byte-identical in run 18). The
ECO is now three stages before fill: 8_1_isolation_place (the gates and
trees, placed with every released cell locked), 8_2_isolation_route (the
changed nets routed around the kept wires) and 8_3_isolation_setup (setup
by threshold swap on the rerouted paths). All stages ran with 4 threads,
and detailed route with 12. Four layouts were routed or tried; the fourth
is the one signed off below. Figures marked "flow" are the stage's own
extraction, read before the constraints as sign-off reads them, with both
corners loaded.

1. Why run 18's global route did not end
----------------------------------------

A stack sample of the incremental global route showed it in FastRoute's
maze routing of the dirty nets, under GlobalRouter::findRouting, not in the
loop that routes overflowing nets again. In a session opened from the
routed database, a plain ``global_route`` routes only the nets without
wires, and its resource table shows the routed layers' capacity less the
kept wires (M2 358,501 tracks a gcell edge in all, against 696,700 in
release 1.0's own global route, whose usage of M2 was 44%). The
incremental form, started before the edits, had the kept nets' guides
too. The stage now destroys the wires of the nets it routes again and runs
a plain global route, which stops the stage if any cell overflows.

2. The four layouts
-------------------

========================= ============ ========= ============ ============ =============
Layout                    Nets routed  Overflow  Setup SS     Hold FF      Cells
                          again                  (flow)       (flow)       swapped
========================= ============ ========= ============ ============ =============
A: gates at the pins      8,252        164       not routed   not routed   none
B: 676 after a hold cell  8,250        0         -48.5 ps     +2.1 ps      none
C: 704 after a hold cell, 4,167        0         -11.4 ps;    +3.4 ps      105
SLVT tree, trunk                                 -3.3 ps
repeaters, nets near                             after swap
added cells only
D: C, 11 critical         4,156        0         see below    see below    see below
neighbour nets kept
========================= ============ ========= ============ ============ =============

A. Each gate was placed at its pin, between the port and release 1.0's
first cell on the bit, and the other nets of every cell on a changed net
and of every cell within 1 um of one lost their wires (release 1.0's
unroute_changes, 8,252 nets). A trial global route with congestion allowed
overflowed in 122 gcells, all in the two pin bands at x = 152 to 154 um,
164 tracks in all (M2 62, M3 6, M4 90, M6 6), 1 or 2 tracks a gcell over
capacities of 18 to 24. Release 1.0 put a hold cell (HB4xp67) first on most
bits, against the east edge. The gate could only stand west of it, so each
bit's wires ran east from the gate to the hold cell and back west.

B. Where the port's only cell was a hold cell within 5 um of the pin (676
bits), the gate went after it, beside it. The global route had no overflow
(52 s), and detailed route went from 14,202 violations after its first pass
to none. Setup at SS was -48.5 ps: channel 1's enable through its root at
the mem_ret1_valid pin (y = 11.9 um), a 132 um trunk on M3 and M5 (45 ps
of wire, 138 ps of transition at the branch), branch, leaf and gate, and
then two of the data's hold cells (117 and 127 ps). The rerouted nets also
cost other paths: the net of _097356_, 76 um from the nearest gate but on a
cell of a changed net's neighbour, grew from 9.1 to 18.5 fF, and the path
from core_iter through it went from +13.7 to -36.7 ps at SS.

C. The gate went after the hold cell wherever the port drives one hold
cell (704 bits), the tree's buffers took SLVT, and channel 1's trunk
(116.6 um) got two BUFx12f_ASAP7_75t_SL repeaters. Only the changed nets
and the nets of cells within 1 um of an added cell lost their wires (4,167
nets). Global route had no overflow (32 s), and detailed route went from
8,228 violations to none in five passes. The enable paths were no longer
the worst. Setup at SS was -11.4 ps, on the paths from mem_req0_ready,
whose input buffer net, beside an added cell, grew from 18.2 to 25.1 fF
(+21.0 to -11.5 ps). The threshold swap of 5_5_repair (cells on paths
within 5 ps of failing, to SLVT) swapped 105 cells and left -3.3 ps on the
path from mem_ret0_tag[0] to a presence gate enable, whose cells are all
SLVT already: the tag's repeater net had 30.5 ps of wire delay against
17.0 in release 1.0.

D. As C, but a neighbour's net whose driver had less than 30 ps of setup
slack at SS in release 1.0 keeps its wire unless its pins changed (11
nets).
