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
and detailed route with 12. Five layouts were routed or tried; the fifth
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
kept wires: 358,501 on M2 before its derating, against 522,547 after the
flat 0.25 derating in release 1.0's own global route, where M2's usage
was 44%. The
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
D: C, 11 critical         4,156        0         +6.3 ps      -0.1 ps;     2 gates to
neighbour nets kept                                           +4.6 ps      RVT
                                                              after swap
E: D, 320 input buffers,  4,784        0         +5.0 ps      -3.1 ps;     2 gates to
AND2x4 at the pins, 34                                        +0.8 ps      RVT
critical or long                                              after swap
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
nets). Detailed route went from 8,198 violations to none, with no
DRT-1231. Setup at SS was +6.3 ps (mem_ret0_tag[2] to a presence gate
enable) and hold at FF -0.1 ps, from mem_ret0_data[235] through its gate
and the wire repeater wire2073 into a staging macro. A gate on a path
within 3 ps of failing hold now takes its RVT twin: two gates, and +4.6 ps
of hold. Sign-off of layout D (``make isolation-signoff``, 1,358 s with 14
jobs) passed 28 groups and failed one, electrical: port_buffers (the 320
bits whose gate stood at the pin, so that the port met logic first) and
slew at SS on three pins, over 320 ps: the AND2x2 at the pin of
mem_ret0_data[209] drove its released wire to 324 ps at wire2100's input
(164 ps from the port's driving cell in release 1.0), and the output net
of mem_addr[75], routed again beside the gates, gave 326 and 340 ps (216
and 219 ps in release 1.0).

E. As D, with an input buffer (BUFx2_ASAP7_75t_L) at each of those 320
pins and the gate beside it as AND2x4_ASAP7_75t_L, and a neighbour's net
also keeps its wire if its driver's transition at SS was over 200 ps in
release 1.0 (34 nets kept in all). 1,420 cells were added and 4,784 nets
routed again. Global route had no overflow, and detailed route ended with
no violation and no DRT-1231. Setup at SS was +5.0 ps and hold at FF
-3.1 ps, again on a long data bit (mem_ret0_data[221]); two gates took RVT
and hold read +0.8 ps. No cell needed the setup swap.

3. Sign-off of layout E
-----------------------

``make isolation-signoff SIGNOFF_JOBS=11`` signed off layout E, then built
its hand-off views and ran every project check on it. The release bar run
of the ECO configuration ran beside the views and checks, and the release
bar run of release 1.0's configuration beside this run's route (on run
17's build, whose 5_7_hold_eco database run 18 rebuilt byte-identical).

==================================== ===================================================
Run                                  Verdict
==================================== ===================================================
signoff/slothbear_ldb_isolation.toml SIGNOFF PASS slothbear_ldb-isolation: 29
(--record)                           passed, 1,350 s; not applicable: antenna,
                                     rebuilt, levels, faults, record
signoff/slothbear_ldb_isolation.toml SIGNOFF PASS slothbear_ldb-isolation: 30
--release                            passed, 1,311 s; not applicable: antenna,
                                     rebuilt, levels, faults
signoff/slothbear_ldb.toml --release SIGNOFF PASS slothbear_ldb: 29 passed, 2,880 s
                                     with 3 jobs beside the route; not applicable:
                                     frozen, antenna, rebuilt, levels, faults
==================================== ===================================================

The ``[frozen]`` comparison with release 1.0's 5_7_hold_eco database kept
ports, pins, pin order, outline, clock tree and placement, with 1,420 cells
added, none removed, resized or moved, and 4,669 nets rerouted (goals: at
most 1,500, 0, 200, 0 and 6,000). The patch changes one file,
slothbear_ldb.sv (8 added lines, 3 changed connections), and its synthesis
has 70,633 cells against release 1.0's 69,942.

Every project check passed on layout E (build/checks_isolation): latency
5 cycles, freeze path from one register, hold buffers 2.78% of cell area,
SLVT 2.74% of cells, aspect ratio 1.001 at 59.1% utilization, clock
insertion 339 ps (316 ps behind the divider), skew 58 ps, 16 of 16 scan
chains, 37 control bits known after reset (on the patched RTL), the views'
read-back within 1.0 ps, and idle power in both cases below.

4. Before and after
-------------------

Release 1.0 is run 17's sign-off and project checks; release 1.1 is layout
E's. Boundary slacks are from scripts/boundary_slack.tcl on each final
database with its sign-off SPEF of that corner (functional mode, SDC read
after the parasitics); each is the worst path from the group named.

================================= ======================== ========================
Figure                            Release 1.0 (run 17)     Release 1.1 (run 19)
================================= ======================== ========================
Idle standard cells, buses held   1.23 mW, 3.6% of 33.72   1.23 mW, 3.5% of 34.87
Idle standard cells, toggling     6.01 mW, 17.8% of 33.81  2.10 mW, 6.0% of 34.97
Block at the workload (estimate)  135.1 mW                 136.0 mW
Setup, SS, whole block            +11.1 ps                 +7.3 ps
Hold, FF, whole block             +8.3 ps                  +1.4 ps
Setup SS, mem_ret0_data           +169.7 ps                +120.9 ps
Setup SS, mem_ret1_data           +166.8 ps                +93.4 ps
Setup SS, mem_ret0_valid          +35.4 ps                 +37.0 ps
Setup SS, mem_ret1_valid          +38.9 ps                 +22.3 ps
Setup SS, mem_ret0_tag            +13.7 ps                 +7.3 ps
Setup SS, mem_ret1_tag            +13.6 ps                 +10.3 ps
Setup SS, desc_data               +537.1 ps                +535.0 ps
Hold FF, mem_ret0_data            +8.3 ps                  +1.4 ps
Hold FF, mem_ret1_data            +8.7 ps                  +14.5 ps
Hold FF, mem_ret0_valid           +65.1 ps                 +27.7 ps
Hold FF, mem_ret1_valid           +69.6 ps                 +57.6 ps
Hold FF, mem_ret0_tag             +13.1 ps                 +14.8 ps
Hold FF, mem_ret1_tag             +14.4 ps                 +18.2 ps
Hold FF, desc_data                +10.8 ps                 +12.4 ps
Hold buffers                      2.82% of cell area       2.78% of cell area
Clock insertion, SS               335 ps (314 ps divider)  339 ps (316 ps divider)
Clock skew, SS                    59 ps                    58 ps
Cell area                         9,454 um2                9,598 um2
Wire                              582,062 um               595,854 um
================================= ======================== ========================

The mem_ret1_valid setup figure ends at the RETURN error cause register,
and it fell from +38.9 to +22.3 ps because the root buffer of channel 1's
tree loads the pin's net, as review row I1 expected. The mem_retC_data
setup figures now include the enable paths through the trees. The tags'
setup fell by 3 to 6 ps although their critical nets beside the gates kept
their wires; the cause was not traced in this run (runs/20 traces it to
coupling from the ECO's new wires). The worst hold of the block, +1.4 ps at
FF, is a long data bit of channel 0 through its input buffer, its RVT
gate and its released wire repeater into a staging macro. It is inside the
specification's 10 ps hold uncertainty, which sign-off applies in full,
but it leaves almost no margin beyond it, against 8.3 ps in release 1.0.

5. Layout
---------

runs/isolation_layout.png is layout E's final picture (6_2_final). It does
not mark the added cells (runs/isolation_cells.png of run 20 does), which the ECO places in the two return pin bands
at the east edge (channel 0 at y = 19 to 51 um, channel 1 at y = 113 to
142 um), with channel 1's trunk repeaters between the mem_ret1_valid pin at
y = 11.9 um and the channel's branches.

6. Not run
----------

One ``make signoff`` from a clean checkout on an empty build folder, which
rebuilds release 1.0 and then the ECO, was not run: release 1.0 takes
about 3.5 hours to rebuild on this machine. The ECO here starts from run
17's build, whose 5_7_hold_eco database run 18's clean rebuild reproduced
byte for byte.

CI (``.ci/run``) passed at 91072a7 in 923 s, from a fresh clone with an
empty build folder and an empty environment and HOME, with 5 steps passed
and none failed. Its new ECO step (the patched copy, then lock, design and
bench on the ECO configuration) passed; alone, the sign-off part of it took
34 s.
