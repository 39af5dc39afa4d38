.. ==========================================================================
.. 12_scan_enable_tree.rst
.. Scan enable tree planned before routing, clean rebuild
.. ==========================================================================

==================================================
Run 12: scan enable tree planned before routing
==================================================

Cause
=====

Run 11's sign-off left 9 pins over the 320 ps slew limit at SS (13 at FF),
all on the scan enable tree. The tree of run 11 was read at each stage with
flow/stages/report_scan_enable.tcl, which walks scan enable from its port
through every buffer and delay cell and reports the worst slew at SS on the
stage's parasitics.

.. code-block:: text

   stage            parasitics          nets  worst slew  pins over  worst net
   3_5_place_dp     placement            380    268.3 ps          0  net1691, 145 loads, 35 um
   4_2_cts_repair   placement            381    268.3 ps          0  net1691
   5_1_grt          global route         381    485.6 ps        200  net1691
   5_2_drt          extracted            381    688.3 ps        309  net1691
   final            sign-off SS SPEF     394    325.3 ps          9  net1544, 62 loads, 36 um

Two things built that tree. The timing-driven global placer repairs slew as
it places and left scan enable as a chain of about 15 buffers, with up to
145 pins on one net. Placement's setup repair then treated scan enable as a
functional input with the issue port's 440 ps budget, because the flow
leaves scan enable free to time the shift paths, and cloned and rebuffered
the chain. The net with 145 loads read 268 ps on placement estimates, just
under the limit, and 688 ps on the routed extraction. The post-route rounds
buffered the worst nets on the first routed extraction, which the full
reroute then changed, and nine pins were left over the limit. So the cause
was the fanout of the leaf nets, which the placement estimate misjudges by a
factor of 2.6, and not a missing slew margin on nets of ordinary fanout.

Fix
===

Commits 82693c0 and 70e8442 changed the flow as follows.

- 3_4_resizer removes the placer's scan enable buffers and builds a tree of
  placed buffers (flow/lib/fanout_tree.tcl). The 8,506 scan enable pins are
  split at the median of the longer side until each group has at most 20
  pins, and a BUFx4f is placed at the centre of each group. The leaves are
  grouped the same way, at most 8 to a BUFx12f, until the port drives no
  more than 8 (512, 64 and 8 buffers).
- Setup from scan enable is a false path in every flow session from
  placement on, as it was after the tree. Sign-off holds scan enable at 0 in
  func mode and at 1 in shift mode, so its transitions are never timed.
- Electrical repair after placement keeps 25% of slew and 20% of
  capacitance in hand, and global route repairs slew and capacitance on its
  own parasitics with 30% and 20%.
- Thread counts are settings (4, and 12 for detailed route), and the run
  table lists them for every run.

Reproducibility
===============

Run 12 started from an empty build folder. Its stages through 3_2 gave
databases identical to run 11's, byte for byte (SHA-256 of each .odb), and
run 11's 5_1_grt, run again on 4 threads from run 11's own 4_2 database,
gave an identical database and the same -38.5 ps. Global route and its
repair therefore repeat exactly at a fixed thread count. Run 10's -11.4 ps
must have come from a different input database, which cannot be checked,
since run 10's databases were lost.

DRT-1231 in the incremental route
=================================

The cause was found by reading TritonRoute's source and by routing small
windows cut out of run 11's databases. A router tile collects a net's pins
from the ends of the net's existing wires. It then keeps only the access
points that lie inside the tile, and stops with DRT-1231 when none is left.
Every routed database of run 11 holds 3 to 6 wire ends with zero extension
that lie exactly on a gcell line, inside an M2 pin shape of their own net
(the D, SI and SE pins of SDFHx1). In the third iteration the router shifts
its tiles by 5 gcells, so a tile edge lands on that line. The tile on one
side then sees the pin through the wire end while every access point lies
on the other side.

.. code-block:: text

   window of 5_4_shift_hold.odb around u_readout0.extend_line_q[211]
     tile edges of iteration 0 or 1             0 violations
     tile edges of iteration 2                  DRT-1231 on extend_line_q[211]/D
     the same, D net's wires removed            0 violations

The same test stopped on run 10's pin (skid_entry_q[39]/SI), on a pin of
run 07's routed layout and on a pin of run 11's final layout. A moved
neighbour, a stale pin access cache and the track grid were ruled out. The
failing D net was outside the cells within 1 um of a change, so its wire was
kept. The flow change that this supports is to remove, before an
incremental route, the wires of every net with a zero-extension end on a
gcell line. It was not applied in run 12, whose rounds keep the full
reroute, and it was not tried on a whole layout. A metal-only ECO on the
released layout needs it. The final layout of run 11 holds six such sites.

Run 12
======

Run 12 rebuilt the block with `make signoff` on an empty build folder, on 4
threads (12 in detailed route). Its first attempt stopped in global route:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (180, 74) usage=65535 limit=3400
   5_1_grt: FAILED after 729 s

The electrical repair had run inside the same incremental pass as the setup
repair. It now legalizes and routes its own nets first (commit c1e0bdd), and
the stage restarted from its input database.

The scan enable tree read as follows at each stage, against run 11's figures
above.

.. code-block:: text

   stage            parasitics          nets  worst slew  pins over  worst pin
   3_5_place_dp     placement            589     92.2 ps          0  rotate_line_q[398]/SE (leaf, 17 loads)
   4_2_cts_repair   placement            589    142.0 ps          0  u_readout0.u_gate_result.u_icg/SE
   5_1_grt          global route         589    130.8 ps          0  u_readout1.u_gate_result.u_icg/SE
   5_2_drt          extracted            589     62.1 ps          0  scan_enable_branch2_7/A
   5_5_repair       extracted            589     56.3 ps          0  g_stream[5].u_sag.port_q/SE
   final            sign-off SS SPEF     589    136.4 ps          0  u_readout0.u_gate_result.u_icg/SE

The routed figures before the final one rest on SPEF files in which the
tree's nets carried their buffers' names, so part of their wire was not
read (see below). The final row is on sign-off's own extraction of the
renamed nets. Commit 4b2724c names the nets apart at 3_4_resizer for later
runs. The first routed extraction held 1 slew miss in the whole block (a hold
buffer's output, 330.7 ps), where run 11's held 390.

============================ ================= =================
Stage, own figures           Run 11            Run 12
============================ ================= =================
Placement, setup             +5.7 ps           -1.7 ps
Tree and repair, setup       +2.4 ps           +0.1 ps
Tree and repair, hold FF     +7.9 ps           +8.2 ps
Global route, setup          -38.5 ps          -22.6 ps
Routed extraction, setup     -24.7 ps          -23.0 ps
Routed extraction, hold FF   -40.1 ps          -21.1 ps
Routed extraction, slew      390 pins          1 pin
After 5_3_eco, setup         -30.7 ps          -33.8 ps
After 5_3_eco, hold FF       -7.6 ps           +5.2 ps
After 5_3_eco, slew lines    185               51
============================ ================= =================

Detailed route took 52 minutes (0 violations, 580,574 um) and the ECO
round 59 minutes in all (583,418 um). The 51 slew lines after 5_3_eco are
input pins of logic gates and of two placement buffers (place9314,
place9316), worst 329.9 ps, and none is on scan enable. Their nets were not
looked into.

In 5_5_repair the threshold swap did not close setup in its own view, as it
had in run 11:

.. code-block:: text

   before   slow  setup_wns_ps    -34.4  setup_tns_ps   -1521.7
   setup round 1: 156 endpoints short, 519 cells to SLVT
   setup round 2: 12 endpoints short, 64 cells to SLVT
   setup round 3: 9 endpoints short, 37 cells to SLVT
   setup round 4: 8 endpoints short, 5 cells to SLVT
   swapped  slow  setup_wns_ps     -5.3  setup_tns_ps     -11.3
   [INFO RSZ-0034] Found 23 slew violations.
   [INFO RSZ-0038] Inserted 29 buffers in 22 nets.
   hold round 1: 173 endpoints short, 173 delay cells
   hold round 2: 3 endpoints short, 3 delay cells
   eco: 205 cells added, 14359 cells touched, 18989 nets to route

After the full reroute the round's own extraction read -6.6 ps of setup
(TNS -12.7 ps) and +6.3 ps of hold at FF, with 583,363 um of wire. Eight
slew lines were left (worst 323.5 ps, `_119318_/A1`), none on scan enable,
whose worst pin read 56.3 ps. The worst setup path runs from core_iter
through LVT cells that the swap had not reached, because each round looked
at one path per endpoint only:

.. code-block:: text

   u_presence.loop_closing_q$_SDFF_PN0_/D   from core_iter   -6.58 ps
   u_presence.capture_valid_q[0]/D          from core_iter   -4.17 ps
   u_presence.hold_valid_q/D                from mem_ret0_tag[0]
   u_presence.freeze_q/D                    from mem_ret0_tag[0]   -0.42 ps
   advance_ro0_q/D                          from mem_ret0_tag[0]   -0.16 ps

Threshold swap on the routed layout
===================================

A stage was added after 5_5_repair (5_6_vt_swap). It changes only
thresholds, so no wire changes and nothing is routed. It swaps the drivers
of nets over the slew limit to SLVT, then every LVT or RVT cell on the five
worst paths of each endpoint within 5 ps of failing, for up to ten rounds.
It then renames the scan enable tree's nets, which carried their buffers'
names: the SPEF reader took their inner nodes for buffer pins (STA-1652,
over 1,000 warnings in every routed session of this run) and dropped them,
so the routed figures of those nets above rest on incomplete parasitics.
Sign-off extracts the renamed nets itself. The stage reads the constraints
before the parasitics, so its port paths are judged against a reference
register chosen without them, and its own view is pessimistic on those
paths (-15.6 ps where 5_5_repair's view read -6.6 ps).

.. code-block:: text

   slew: 1 drivers to SLVT
   setup round 1: 231 paths short, 179 cells to SLVT
   setup round 2: 72 paths short, 44 cells to SLVT
   ...
   setup round 10: 50 paths short, 4 cells to SLVT
   nets renamed: 584
   slow  setup_wns_ps    -13.1  setup_tns_ps      -55.7
   fast  hold_wns_ps       8.3

In its own view, slew fell from 8 lines to 2 (320.3 ps at `_119318_/A1`).

Sign-off
========

The full sign-off run on the final database (14 jobs, with --record, so
runs/signoff.csv holds its figures) ended with the following lines.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
       fail slew/func/FF: 2 pins over; worst _119318_/A1 0.3203 ns (at most 0.32), _112496_/A2 0.3202 ns (at most 0.32)
       fail slew/shift/FF: 2 pins over; the same pins
   FAIL  slack        35 of 36 items passed
       fail setup/func/SS: -0.002584 ns (at least 0), mem_ret0_tag[0] to u_presence.hold_valid_q$_SDFF_PN0_/D; 1 of 18381 endpoints miss
   SIGNOFF FAIL slothbear_ldb (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack failed because the row of the pending list named only electrical.
Worst slack in sign-off's report of each mode and corner:

========== ============ ============ ============
Mode       Corner       Setup        Hold
========== ============ ============ ============
func       SS           -2.6 ps      +30.8 ps
func       TT           +148.8 ps    +16.6 ps
func       FF           +223.7 ps    +6.5 ps
shift      SS           +4,195 ps    +30.8 ps
shift      TT           +4,372 ps    +16.6 ps
shift      FF           +4,455 ps    +6.6 ps
========== ============ ============ ============

Slew passes at SS and TT (288.7 ps and 298.3 ps worst). Both pins over the
limit at FF are loads of one net of 59 loads driven by a BUFx16f in SLVT
(load_slew16137), and every cell of the failing setup path except the
capturing register is SLVT, so no threshold swap is left for either. The
other checks passed: drc (0 violations, 24,468 markers in 15 rules that
stock blocks break), lvs, routing (0 opens, 583,363 um), ir (1.71% on VDD,
1.57% on VSS, estimate, on 210 feed points per net), power (135.4 mW at TT,
estimate), equiv, gatesim, bench, coverage and mutants.

The project's own checks on the same database with sign-off's parasitics:

.. code-block:: text

   CHECK reset_x PASS - -
   CHECK latency PASS 5 6 (cycles, worst present line over 11 runs)
   CHECK freeze_path PASS 0 0
   CHECK hold_buffers PASS 3.07% 8%
   CHECK slvt_share PASS 3.52% 35%
   CHECK layout PASS 1.001 1.3 (aspect ratio; utilization 58.6%)
   CHECK clock_insertion FAIL 364ps 350ps (divider 309ps 420ps)
   CHECK clock_skew FAIL 90ps 80ps
   CHECK scan_shift PASS 16 16 (chains shifting end to end)
   CHECK idle_power PASS 3.6% 15%
   CHECK handoff_readback PASS 1.0ps 6.0ps (3 corners, 0 unmatched or empty; abstract PASS 0; outline PASS)

The read-back check ran after make handoff had written run 12's views from
the final layout. Insertion and skew failed on 317 flops of request channel 1 behind the
generators' gate, which arrive up to 364 ps at SS (run 11: 314 ps for that
group). Their tree net clkbuf_2_2_0_clk_gen_regs drives 39 loads (67.6 fF,
75 ps of slew), and the leaf buffers below it take 69 ps each. The tree
came out of clock_tree_synthesis on run 12's placement, which the new scan
enable tree and the placement margins changed. On placement estimates the
tree's latest sink read 327 ps after repair, as in run 11, so the branch was
not seen before routing. It cannot be mended without building the tree
again.

Before and after
================

============================ ================= =================
Sign-off and own checks      Run 11            Run 12
============================ ================= =================
Setup, func SS               +9.4 ps           -2.6 ps
Hold, func FF                +1.7 ps           +6.5 ps
Slew, pins over at SS        9 (325.3 ps)      0 (288.7 ps)
Slew, pins over at FF        13 (347.8 ps)     2 (320.3 ps)
Scan enable, worst at SS     325.3 ps          136.4 ps
Clock insertion, SS          342 ps            364 ps
Clock skew, SS               70 ps             90 ps
Hold cells                   2.57%             3.07%
SLVT share                   3.14%             3.52%
Cell area                    9,424 um2         9,466 um2
IR drop, VDD                 1.92%             1.71%
============================ ================= =================

Run 11's IR figure used the feed points of a layout from before the outline
was fixed (196 and 182 points), run 12's the points generated from the
final layout (210 and 210).

Not checked
===========

The last two attempts at setup and slew were not made: a swap of the
capturing registers, a split of load_slew16137's net with a reroute, or a
tree built again for the generators' branch. The removal of DRT-1231's hazard nets before an incremental route
was not tried on a whole layout.
