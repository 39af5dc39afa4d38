.. ==========================================================================
.. 11_rerouted_repair.rst
.. Repair round on the rerouted layout, SLVT swap for setup
.. ==========================================================================

===============================================
Run 11: repair round on the rerouted layout
===============================================

Cause
=====

Run 10's sign-off left setup at -15.9 ps, hold at -7.8 ps (func) and
-15.6 ps (shift, AXI4-Lite write inputs) and 172 pins over the slew limit.
Its ECO round (5_3_eco) repairs slew and hold on the extraction of the first
routed layout and then routes every net again, so those repairs were judged
on wires that no longer exist. The shift-mode misses were never seen by the
flow, whose sessions read only the functional constraints.

Rebuild
=======

The build cache was lost with the machine, so run 11 started from a clean
checkout at 487f11b. Its stages through the tree repeated run 07 and run 10.
Global route and detailed route repeated run 07, not run 10 (-38.5 ps after
the global-route repair, against -11.4 ps in run 10), so the difference seen
in run 10 lies at global route and was not looked into. Detailed route took
52 minutes on 12 threads, ended with 0 violations and 571,929 um of wire.
The ECO round of 5_3_eco on the round's own extraction:

.. code-block:: text

   before  slow  setup_wns_ps    -24.7  setup_tns_ps   -536.0  hold_wns_ps   -20.7
           fast  setup_wns_ps    216.2  setup_tns_ps      0.0  hold_wns_ps   -40.1
   eco: 1326 cells added, 4220 cells touched, 6893 nets to route
   after   slow  setup_wns_ps    -30.7  setup_tns_ps   -862.1  hold_wns_ps    18.7
           fast  setup_wns_ps    214.3  setup_tns_ps      0.0  hold_wns_ps    -7.6

It routed every net again in 66 minutes in all, with 0 violations and
590,100 um of wire, and its electrical report held 185 violation lines, as
in run 10.

Fix
===

Two stages were added after 5_3_eco (commits 86782e8 to 80ccceb).

- 5_4_shift_hold reads the shift-mode constraints with scan enable free
  and puts HB1 delay cells in front of the pins short of hold on paths from
  the AXI4-Lite inputs.
- 5_5_repair reads 5_3_eco's extraction in the functional mode. Setup is
  repaired by swapping the cells of every path within 5 ps of failing to
  their SLVT twins, whose layout differs only in the implant, so no wire
  changes. Slew is then repaired with 20% margin and hold with delay cells at
  the short pins, as in 5_3_eco. Only the changed nets and the nets of every
  cell within 1 um of them lose their wires.

A trial of 5_5_repair's repair steps on run 11's first routed layout
(5_2_drt, not saved) took setup from -24.7 ps to +7.9 ps with 399 cells
swapped in one round, and showed that repair_design stops after the swaps:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

Every net is now estimated again and the SPEF read on top after the swaps.

Shift-mode hold round
=====================

With every input included, the shift session found 800 endpoints short and
added 1,031 delay cells, mostly on the return and issue paths, where
sign-off had seen no shift-mode miss. The shift SDC chooses its reference
register while scan enable is held at 1, when OpenSTA gives no gated
register a clock, and that register's clock arrives 162 ps after the port
at the fast corner:

.. code-block:: text

   162.15  162.15   clock network delay (propagated)
     0.00  162.15 v input external delay
   ...
           -23.60   slack (VIOLATED)   mem_ret1_data[96] to u_ret.g_port[1].bypass_q[96]/D

That run was stopped, and the session was limited to the AXI4-Lite inputs.
It then added 164 HB1 cells in three rounds (67, 60, 37) and ended at +4.1 ps
(slow) on those paths in its own view. Its view of the other inputs stays at
-23.6 ps (fast), which it does not repair.

Functional repair round
=======================

.. code-block:: text

   before   slow  setup_wns_ps    -30.7  setup_tns_ps   -859.9  hold_wns_ps    15.9
            fast  setup_wns_ps    215.4  setup_tns_ps      0.0  hold_wns_ps    -9.0
   setup round 1: 113 endpoints short, 581 cells to SLVT
   setup round 2: 0 endpoints short, 0 cells to SLVT
   swapped  slow  setup_wns_ps     11.6  setup_tns_ps      0.0
   [INFO RSZ-0034] Found 149 slew violations.
   [INFO RSZ-0038] Inserted 151 buffers in 149 nets.
   hold round 1: 151 endpoints short, 151 delay cells, 0 kept for setup, 0 failed
   hold round 2: 7 endpoints short, 7 delay cells, 0 kept for setup, 0 failed
   repaired slow  setup_wns_ps     11.6  hold_wns_ps    15.9
            fast  hold_wns_ps     10.0
   eco: 309 cells added, 15940 cells touched, 20699 nets to route

The swap closed setup in the session's view with 11.6 ps to spare. The
incremental detailed route then went from 20,673 violations to 1,579 in two
iterations and stopped in the third:

.. code-block:: text

   [ERROR DRT-1231] Pin u_readout0.extend_line_q\[211\]$_DFF_P_/D does not have access point
       Completing 70% with 1305 violations.
   5_5_repair: FAILED after 2873 s

Removing the wires of every cell within 1 um of a change did not prevent
DRT-1231, which was not looked into further. 5_5_repair now routes every net
again on its guides, as 5_3_eco does (commit 80ccceb).

============================== ======================= =======================
Own extraction or view         After 5_3_eco           5_5_repair, before route
============================== ======================= =======================
Setup, slow                    -30.7 ps                +11.6 ps
Setup TNS, slow                -862.1 ps               0
Hold, fast                     -7.6 ps                 +10.0 ps
Slew misses                    185 report lines        149 nets buffered
============================== ======================= =======================

The right-hand column is the session's view before routing, with placement
estimates for the changed nets.

Full reroute
============

With every net routed again on its guides (commit 80ccceb), detailed route
went from 16,520 violations in the first iteration to 0, with 585,315 um of
wire, and the round's own extraction read:

.. code-block:: text

   slow  setup_wns_ps      9.7  setup_tns_ps        0.0  hold_wns_ps    14.8
   fast  setup_wns_ps    214.8  setup_tns_ps        0.0  hold_wns_ps     1.7

Its electrical report held 13 violation lines, all scan enable pins in
request channel 1 and one scan enable buffer, against 185 after 5_3_eco.

============================== ======================= =======================
Own extraction                 After 5_3_eco           After 5_5_repair
============================== ======================= =======================
Setup, slow                    -30.7 ps                +9.7 ps
Setup TNS, slow                -862.1 ps               0
Hold, fast                     -7.6 ps                 +1.7 ps
Slew misses                    185 report lines        13 report lines
Cell area                      9,366 um2               9,424 um2
============================== ======================= =======================

The reroute took 2.0 ps of hold margin's 10 ps at the fast corner and 1.9 ps
of setup margin, far less than in run 10.

Sign-off
========

The full sign-off run on the final database (8 jobs) gave the following.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
       fail slew/func/SS: 9 pins over; worst u_req.g_channel[1].generation_q[58]$_DFFE_PP_/SE 0.3253 ns (at most 0.32)
       fail slew/func/FF: 13 pins over; worst u_req.g_channel[1].generation_q[58]$_DFFE_PP_/SE 0.3478 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed
       fail pending/*: nothing fails under the pending row slothbear_ldb:slack: remove the row

The run ended with the following line. The slack row failed only because
the pending row of run 10 was still listed, and that row was removed.

.. code-block:: text

   SIGNOFF FAIL slothbear_ldb (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
 Worst slack in sign-off's reports of each mode and
corner:

========== ============ ============ ============
Mode       Corner       Setup        Hold
========== ============ ============ ============
func       SS           +9.4 ps      +14.7 ps
func       TT           +152.5 ps    +12.8 ps
func       FF           +214.9 ps    +1.7 ps
shift      SS           +4,199 ps    +14.9 ps
shift      TT           +4,385 ps    +12.1 ps
shift      FF           +4,471 ps    +1.7 ps
========== ============ ============ ============

Every other check passed: drc (0 violations, 24,925 markers in rules that
stock blocks break), lvs, routing, ir (1.92% on VDD and VSS, estimate),
power (134.8 mW at TT, estimate), equiv, gatesim, bench, coverage and mutants. Every project check
passed on the same database with sign-off's parasitics: clock insertion
342 ps (319 ps behind the divider), skew 70 ps, hold buffers 1.62% (2.57%
once the check also counted the ECO rounds' delay cells, commit 5bc8ac0), SLVT
3.14%, idle power 3.8% (17.2% with toggling buses), layout aspect 1.001 and
utilization 58.4%, 16 of 16 scan chains, reset_x, latency 5 cycles and the
freeze path.

Not checked
===========

The slew misses were not repaired: a fix changes wires and needs another
round with a reroute. Why the incremental detailed route stops with
DRT-1231 was not found. The shift round's view of the inputs rests on a
reference register earlier than sign-off's, so its figures for those paths
are pessimistic by an amount that was not measured. `make handoff` then
wrote the views from this final database, each corner's Liberty model in a
session of its own. They were not read back into a top-level timing run.
