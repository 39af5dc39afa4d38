.. ==========================================================================
.. index.rst
.. Table of the runs of slothbear_ldb
.. ==========================================================================

====================
Slothbear-LDB runs
====================

Each run that decided something is listed below with the stage it reached and
its figures. Setup slack is at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV and 38 ps uncertainty, hold slack at the fast corner. Before the clock
tree, clocks are ideal and parasitics are estimated from placement, so those
figures are estimates. Cell area excludes the macros. The threads column
gives the thread count of every stage, and after the slash that of detailed
route.

==== ======= ======= ===================== ========= ========= ========= ========= ======= ===============
Run  RTL     Threads Stage reached         WNS (ps)  TNS (ps)  Hold (ps) Overflow  DRC     Cell area
==== ======= ======= ===================== ========= ========= ========= ========= ======= ===============
01   7b1080d 4       synthesis, 12 streams not timed not timed not timed none      none    8,158 um2
02   6208d9f 4       detailed placement    -54.0     -6,798    +3.7      0 (trial) none    about 8,250 um2
03   c74c632 4       detailed placement    -118.8    -67,518   -1.5      none      none    8,847 um2
03   c74c632 4       tree, repair, global  -211.6    -65,236   +6.2      not ended not run 9,498 um2
04   a301ef4 4       detailed placement    -3.3      -10.1     -2.1      none      none    8,727 um2
05   2e4de83 4 / 8   detailed placement    +5.7      0         -2.0      none      none    8,895 um2
05   2e4de83 4 / 8   tree and repair       +1.5      0         +7.9      none      none    9,283 um2
05   2e4de83 4 / 8   global route, repair  -22.2     -965.2    not read  0         none    9,285 um2
05   2e4de83 4 / 8   routed, sign-off      -55.7     -1,418    -9.8      0         0       9,285 um2
06   2e4de83 4 / 8   ECO round, sign-off   -43.8     -1,733    -7.7      0         0       9,334 um2
07   2e4de83 4 / 12  tree and repair       +2.4      0         +7.9      none      none    9,268 um2
07   2e4de83 4 / 12  global route, repair  -38.5     -1,259    +11.4     0         none    9,271 um2
07   2e4de83 4 / 12  routed, extracted     -24.7     -536      -40.1     0         0       9,271 um2
07   2e4de83 4 / 12  ECO round, extracted  -544.8    -72,395   -10.9     0         0       9,419 um2
08   2e4de83 4 / 12  ECO round, extracted  -190.9    -9,101    -9.3      0         0       not read
09   2e4de83 4 / 12  ECO round, session    -24.7     not read  +10.0     0         0       not read
10   2e4de83 4 / 12  global route, repair  -11.4     -103      +22.7     0         none    9,272 um2
10   2e4de83 4 / 12  routed, extracted     -12.0     -22       -26.7     0         0       9,272 um2
10   2e4de83 4 / 12  ECO round, extracted  -15.9     -74       -7.4      0         0       9,364 um2
10   2e4de83 4 / 12  ECO round, sign-off   -15.9     -74       -15.6     0         0       9,364 um2
11   2e4de83 4 / 12  global route, repair  -38.5     -1,259    +11.4     0         none    9,271 um2
11   2e4de83 4 / 12  routed, extracted     -24.7     -536      -40.1     0         0       9,271 um2
11   2e4de83 4 / 12  ECO round, extracted  -30.7     -862      -7.6      0         0       9,366 um2
11   2e4de83 4 / 12  repair round, session +11.6     0         +10.0     0         stopped not read
11   2e4de83 4 / 12  repair, extracted     +9.7      0         +1.7      0         0       9,424 um2
11   2e4de83 4 / 12  repair, sign-off      +9.4      0         +1.7      0         0       9,424 um2
12   2e4de83 4 / 12  detailed placement    -1.7      -1.7      -2.3      none      none    8,924 um2
12   2e4de83 4 / 12  tree and repair       +0.1      0         +8.2      none      none    9,372 um2
12   2e4de83 4 / 12  global route, repair  -22.6     -145.4    not read  0         none    9,397 um2
12   2e4de83 4 / 12  routed, extracted     -23.0     -870.3    -21.1     0         0       9,397 um2
12   2e4de83 4 / 12  ECO round, extracted  -33.8     -1,452    +5.2      0         0       9,440 um2
12   2e4de83 4 / 12  repair, extracted     -6.6      -12.7     +6.3      0         0       9,466 um2
12   2e4de83 4 / 12  threshold swap, sess. -13.1     -55.7     +8.3      0         0       9,466 um2
12   2e4de83 4 / 12  swap, sign-off        -2.6      -2.6      +6.5      0         0       9,466 um2
13   2e4de83 4 / 12  tree and repair       +0.2      0         +8.2      none      none    9,352 um2
13   2e4de83 4 / 12  global route, repair  -29.0     -183.2    not read  0         none    9,369 um2
14   2e4de83 4 / 12  tree and repair       +0.6      0         +7.7      none      none    9,348 um2
14   2e4de83 4 / 12  global route, repair  +0.1      0         not read  0         none    9,365 um2
14   2e4de83 4 / 12  routed, extracted     -21.1     -269.0    -29.1     0         0       9,365 um2
14   2e4de83 4 / 12  ECO round, extracted  -24.1     -315.3    -11.1     0         0       9,422 um2
14   2e4de83 4 / 12  repair, extracted     -23.0     -348.1    -6.1      0         0       9,463 um2
14   2e4de83 4 / 12  threshold swap, sess. -8.9      -9.5      +0.7      0         0       9,463 um2
14   2e4de83 4 / 12  swap, sign-off        +3.2      0         -6.6      0         0       9,463 um2
15   2e4de83 4 / 12  hold ECO, extracted   +1.8      0         +1.5      0         0       9,464 um2
15   2e4de83 4 / 12  hold ECO, sign-off    +1.1      0         +1.5      0         0       9,464 um2
16   2e4de83 4 / 12  tree and repair       +0.6      0         +7.7      none      none    9,348 um2
16   2e4de83 4 / 12  global route, repair  -2.3      -2.3      not read  0         none    9,370 um2
16   2e4de83 4 / 12  routed, extracted     -42.3     -843.4    -33.9     0         0       9,370 um2
16   2e4de83 4 / 12  ECO round, extracted  -33.6     -552.2    -7.8      0         0       9,418 um2
16   2e4de83 4 / 12  repair, extracted     +4.3      0         -0.1      0         0       9,453 um2
16   2e4de83 4 / 12  hold ECO, extracted   +11.1     0         +8.6      0         0       9,454 um2
16   2e4de83 4 / 12  hold ECO, sign-off    +11.1     0         +8.3      0         0       9,454 um2
17   2e4de83 4 / 12  tree and repair       +0.6      0         +7.7      none      none    9,348 um2
17   2e4de83 4 / 12  global route, repair  -2.3      -2.3      not read  0         none    9,370 um2
17   2e4de83 4 / 12  routed, extracted     -42.3     -843.4    -33.9     0         0       9,370 um2
17   2e4de83 4 / 12  ECO round, extracted  -33.6     -552.2    -7.8      0         0       9,418 um2
17   2e4de83 4 / 12  repair, extracted     +4.3      0         -0.1      0         0       9,453 um2
17   2e4de83 4 / 12  hold ECO, extracted   +11.1     0         +8.6      0         0       9,454 um2
17   2e4de83 4 / 12  hold ECO, sign-off    +11.1     0         +8.3      0         0       9,454 um2
18   ECO     4 / 12  isolation, placed     +11.1     0         -35.9     not ended not run not read
19   ECO     4 / 12  isolation B, routed   -48.5     -717.8    +2.1      0         0       not read
19   ECO     4 / 12  isolation C, swapped  -3.3      -3.3      +3.4      0         0       not read
19   ECO     4 / 12  isolation D, swapped  +6.3      0         +4.6      0         0       not read
19   ECO     4 / 12  isolation E, swapped  +5.0      0         +0.8      0         0       9,598 um2
19   ECO     4 / 12  isolation E, sign-off +7.3      0         +1.4      0         0       9,598 um2
20   2e4de83 4 / 12  hold ECO, sign-off    +11.1     0         +8.3      0         0       9,454 um2
20   ECO     4 / 12  isolation E, sign-off +7.3      0         +1.4      0         0       9,598 um2
21   2e4de83 4 / 12  global route, 1st try +0.1      0         not read  0         none    9,365 um2
21   2e4de83 4 / 12  tree and repair       +0.6      0         +7.7      none      none    9,348 um2
21   2e4de83 4 / 12  global route, repair  -2.3      -2.3      not read  0         none    9,370 um2
21   2e4de83 4 / 12  routed, extracted     -42.3     -843.4    -33.9     0         0       9,370 um2
21   2e4de83 4 / 12  ECO round, extracted  -33.6     -552.2    -7.8      0         0       9,418 um2
21   2e4de83 4 / 12  repair, extracted     +7.1      0         +4.6      0         0       9,450 um2
21   2e4de83 4 / 12  hold ECO, extracted   +7.1      0         +8.3      0         0       9,450 um2
21   2e4de83 4 / 12  hold ECO, sign-off    +7.1      0         +7.6      0         0       9,450 um2
21   ECO     4 / 12  isolation, routed     +6.8      0         -1.9      0         0       9,594 um2
21   ECO     4 / 12  isolation, swapped    +6.8      0         +1.9      0         0       9,594 um2
21   ECO     4 / 12  isolation, sign-off 1 +8.1      0         +2.3      0         0       9,594 um2
21   ECO     4 / 12  isolation, slew stage +6.8      0         +1.7      0         0       9,594 um2
21   ECO     4 / 12  isolation, sign-off   +8.2      0         +2.4      0         0       9,594 um2
==== ======= ======= ===================== ========= ========= ========= ========= ======= ===============

runs/signoff.csv is written by the sign-off command's --record option and
holds the figures of run 21's two --record runs. The routed row of run 05 gives
sign-off's figures on extracted parasitics,
and its DRC column counts violations beyond the markers that stock blocks
also show. The records are 01_first_synthesis.rst, 02_first_placement.rst,
03_first_full_pass.rst, 04_rtl_freeze.rst, 05_pins_and_tree.rst,
06_eco_round.rst, 07_tree_targets.rst, 08_eco_estimates.rst,
09_pin_hold_cells.rst, 10_full_rebuild.rst, 11_rerouted_repair.rst,
11_handoff_readback.rst (the hand-off views of run 11 read back),
12_scan_enable_tree.rst, 13_tree_branch_delay.rst,
14_capture_swap_and_tree.rst, 15_hold_eco.rst, 16_release.rst,
17_release_repeat.rst, 18_isolation_eco.rst, 19_isolation_route.rst,
20_release_rebuild.rst and 21_scan_enable_and_early_model.rst. The last two rows of run 07 are
the flow's own extraction of the detailed-routed layout, at the start and
at the end of the second ECO round; their DRC column is the router's count. The first row of run 03 is the  
placement of the RTL with the protocol-model rules, before the timing fixes,
and its second row the clock tree and global route built on it. Run 09's
row is its round's own view before routing, since its database was lost
before the extraction was read. Run 11's row "repair round, session" is the
repair round's own view before its incremental detailed route, which
stopped with DRT-1231; the two rows after it follow the full reroute.
Run 12's row "threshold swap, sess." is 5_6_vt_swap's own view, whose port
paths are judged against a reference register chosen before the
parasitics were read, and its last row is sign-off's. Run 13 was stopped
in its ECO round, after its routed clock tree had been read, and run 14
continues from run 13's placement with the tree of commit 25a6bf6. As in
run 12, the rows "routed, extracted" and "repair, extracted" are the flow's
own extraction, whose port paths may count from another reference
register than sign-off's.
Run 15 continues from run 14's 5_6_vt_swap database with the stage
5_7_hold_eco, whose rows are its own extraction after its incremental
route, read in sign-off's order, and sign-off's.
Run 16 is the release run from a clean checkout of bc1bd64.
Run 17 rebuilt it from a clean checkout of 13ed96f, whose flow files are
bc1bd64's, on another host, and built the same layout.
Run 18 is the return isolation ECO on run 17's 5_7_hold_eco database. Its
rows are placement estimates (the hold figure is a gate output timed with
no wire), and its incremental global route did not end.
Run 19 routed the return isolation ECO in five layouts (A to E,
runs/19_isolation_route.rst); A overflowed at global route and was not
routed. Its rows are the ECO stages' own extraction, read in sign-off's
order, and for layout E sign-off's. Its RTL is release 1.0's with
eco/isolation/rtl.patch applied.
Run 20 ran make signoff from a clean checkout of a06d0da on an empty build
folder, and every stage database of both releases came out byte for byte
as runs 17 and 19 had built it (runs/20_release_rebuild.rst); its rows are
sign-off's.
Run 21 built release 1.2 from a clean checkout of c6b08e9, whose shift
SDC times scan_en and whose model stage writes late and early views
(runs/21_scan_enable_and_early_model.rst). Its first try mirrored one
cell fewer in 4_2_cts_repair and was stopped in detailed route after the
row "global route, 1st try"; the stage was run again and the other rows
follow it. Up to the ECO round the figures are run 17's; the shift-mode
round and every stage after it differ. Its isolation rows are the ECO
stages' own extraction and sign-off's, as in run 19; the first sign-off
of the isolation build failed on two pins over the slew limit, which the
stage 8_4_isolation_slew then repaired.
