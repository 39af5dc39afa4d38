.. ==========================================================================
.. 15_hold_eco.rst
.. Run 15: routed hold ECO, every sign-off check met
.. ==========================================================================

=================================================
Run 15: routed hold ECO, every sign-off check met
=================================================

Change
======

Run 14 missed hold at FF by 6.6 ps on two return data inputs into port 0's
bypass registers (runs/14). Run 15 adds one stage after the threshold swap,
5_7_hold_eco (commit 0d994d1), and runs `make signoff` on run 14's build,
so every stage up to 5_6_vt_swap is kept by its key and the stage, fill,
the final database, sign-off, the hand-off views and the project checks
run again.

The stage makes three changes to the way the post-route rounds work.

- The swapped layout is extracted afresh and the SPEF is read before the
  constraints, as sign-off reads them. The port budgets count from the
  register nearest the mean clock arrival, which the SDC picks when it is
  read, so 5_6_vt_swap, which reads the SDC first, had seen +0.7 ps where
  sign-off found -6.6 ps. Read in sign-off's order, the stage saw -6.9 ps.
- Every endpoint within 8 ps of hold at either corner gets one delay cell
  at its pin (HB1xp67 with 150 ps of setup in hand, BUFx2 with 50 ps), and
  only the new cells are legalized.
- The detailed route is incremental. The nets of the new cells and of
  every cell within 1 um of one lose their wires, and so does every net
  with a zero-extension M2 wire end on a gcell line inside one of its own
  M2 pins, the cause of DRT-1231 found in runs/12. All other wires stay.

.. code-block:: text

   hold round 1: 16 endpoints short, 10 delay cells, 6 kept for setup, 0 failed
   eco: 10 cells added, 629 cells touched, 895 nets to route
   eco: wire end on a gcell line inside a pin of scan_enable_leaf_115_net at 60990 65385, net routed again
   eco: wire end on a gcell line inside a pin of scan_enable_leaf_92_net at 17100 74025, net routed again
   eco: wire end on a gcell line inside a pin of scan_enable_leaf_59_net at 57000 44325, net routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:00:03, elapsed time = 00:18:38, memory = 25095.22 (MB), peak = 28435.72 (MB)

The incremental route ran its six iterations without DRT-1231 and ended
with no violation. The six endpoints kept for setup are generator address
registers with 20 to 46 ps of setup slack and 1.5 to 8 ps of hold. The
stage took 1,932 s on 4 threads, 12 in detailed route. The same script on
a copy of run 14's 5_6_vt_swap database, run once before, gave the same
log figures.

The stage's own view at each step was:

=================================== ========== ========== ==========
View (flow, func, scan_en free)     Setup, SS  Hold, SS   Hold, FF
=================================== ========== ========== ==========
5_6_vt_swap, SDC before SPEF        -8.9 ps    +26.5 ps   +0.7 ps
5_7, fresh extraction, SDC after    +1.9 ps    +26.5 ps   -6.9 ps
5_7, delay cells on estimates       +1.9 ps    +26.5 ps   +1.9 ps
5_7, after the route, extracted     +1.8 ps    +26.5 ps   +1.5 ps
=================================== ========== ========== ==========

Sign-off
========

The command's verdict on the final layout was:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 388 s
   FAIL  slack        36 of 37 items passed, 399 s
           fail pending/*: nothing fails under the pending row slothbear_ldb:slack: remove the row
   SIGNOFF FAIL slothbear_ldb (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing item passed. The one failure is the pending row of run 14's
hold miss, under which nothing fails any more, so the row is removed. The
release run (run 16) starts from an empty build folder with the row
removed. The figures against run 14 are:

=============================== =============== ===============
Figure                          Run 14          Run 15
=============================== =============== ===============
Setup, func SS                  +3.2 ps         +1.1 ps
Setup, func TT / FF             +147.3 / +221.4 +147.7 / +221.3
Hold, func SS / TT              +26.6 / +10.3   +26.5 / +13.2
Hold, FF, func / shift          -6.6 / -6.6     +1.5 / +1.5
Worst slew, SS / FF             235.0 / 227.3   271.3 / 290.9
Clock skew (sign-off figure)    60.4 ps         60.7 ps
IR drop                         1.70%           1.70%
Power, TT                       135.1 mW        135.1 mW
DRC violations                  0               0
Wire length                     583,373 um      583,401 um
Cell area                       9,463.1 um2     9,463.6 um2
=============================== =============== ===============

Setup at SS lost 2.1 ps on its worst path (mem_ret0_tag[0] to the presence
gate enable of port 0's slot 0), which no delay cell touches, so the loss
comes from the rerouted wires beside the new cells. The worst slew moved to
the A2 input of _112496_ on net14857, 59 loads on a BUFx16f slew buffer,
whose wires were routed again (81.0 um against 82.2 um in run 14). It reads
271.3 ps at SS and 290.9 ps at FF against 320 ps. Hold at FF is held by
one of the six generator address registers that were kept for setup, at
+1.5 ps.

Project checks
==============

`make own-checks` on run 15's final layout, with sign-off's parasitics,
gave:

.. code-block:: text

   CHECK hold_buffers PASS 2.98% 8%
   CHECK slvt_share PASS 3.04% 35%
   CHECK layout PASS 1.001 1.3 (aspect ratio; utilization 58.6%)
   CHECK clock_insertion PASS 347ps 350ps (divider 313ps 420ps)
   CHECK clock_skew PASS 63ps 80ps
   CHECK scan_shift PASS 16 16 (chains shifting end to end)
   CHECK latency PASS 5 6 (cycles, worst present line over 11 runs)
   CHECK freeze_path PASS 0 0 (start points other than registers; 1 registers drive core_freeze)
   CHECK reset_x PASS - -
   CHECK idle_power PASS 3.7% 15%
   CHECK handoff_readback PASS 1.1ps 6.0ps (3 corners, 0 unmatched or empty; abstract PASS 0; outline PASS)

The idle figure holds with the core's and memory's buses held while
invalid (integration notes, section 4). With those buses toggling at
random it is 17.8%, over the limit, as in run 14.

What was not run
================

Run 15 did not start from an empty build folder. Its stages up to
5_6_vt_swap are run 14's, and those up to 3_5 are run 13's (runs/14). The
release run from a clean checkout is run 16. The incremental route has
been run on this one layout only.
