.. ==========================================================================
.. 04_rtl_freeze.rst
.. Timing and idle-power changes, RTL freeze and its placement
.. ==========================================================================

==========================================
Run 04: RTL freeze and its placement
==========================================

Cause
=====

The protocol-model rules M1 to M5 (commit 84b9389) made core_iter act when its
bundle is taken and release the slots that leave each window at that edge.
The release, the slot adders and the error bookkeeping then hung on the
core_iter input, which arrives 440 ps into the cycle. The placed design of
commit c74c632 missed setup by 118.8 ps (run 03). The worst endpoints were the
error-cause registers (35 cells after core_iter), the presence bits and the
stream arming registers (33 to 35 cells), and, from the return tags at
625 ps, the data macros' write enables (15 cells) and the request
accepted bits. After the clock tree, the bypass and generator clock-gate
enables were worse still (-270 ps), because a gate near the root sees its
clock about 130 ps before its flops.

The own idle-power check read 23.5% of the workload's standard-cell power on
the tree-built database of run 03, against 15%, an estimate on placement
parasitics. About 950 flops without a clock gate toggled in idle: presence
masks and bits, the descriptor register, the counters and the cycle counter.

Fix
===

The RTL changes, each with its reason in its commit message, were:

- slot adders for both bases with core_iter as a late select, and the
  bookkeeping of the release and of loop end moved one edge later behind read
  masks (9ed7538);
- the presence lookup of a taken bundle by offset in base-rotated copies
  (523c49e);
- bundle completion driving only the freeze, capture-valid and loop
  registers, the bypass register loaded on any return hit, and the
  held-bundle registers loaded every cycle (bab7f23);
- generator counters on their leaf clock so that grant and skip reach only the
  gate enable, and the return write enable indexed by the whole tag (9d19946);
- return clears decided per slot from the decoded tag (96a3332);
- leaf clock gates on the presence state, the held-bundle and classification
  registers, the descriptor and stream registers, the counters and the
  control, with the request-cycle counter on the generator clock (557eaa4);
- the return hit of a consume taken from the return's own write enable
  (a301ef4).

All eleven testbench runs, coverage and mutants pass on a301ef4. The RTL is
frozen at that commit. Later RTL changes need a reason from a report, a review
or a failing test.

Outline
=======

The outline was fixed again from the synthesis of the frozen RTL, because the
changes since the 8-stream synthesis had added about 680 um2 and the old
outline started at 56.0%:

.. code-block:: text

   outline: cells 8270.9 um2 + macros 4213.4 um2 at 0.53 gives a core of 23555.4 um2
   outline: macro tier needs 152.4 um, core 153.522 x 153.630 um, aspect 1.00
   outline: fixed core 153.522 x 153.630 um, starting utilization 0.529

The core is 153.522 x 153.630 um (23,586 um2) and the die 157.842 x
157.950 um (24,931 um2).

Placement of the frozen RTL
===========================

The frozen RTL was taken through the flow to detailed placement in 31 minutes
on 4 threads (make place, a build folder of its own). Synthesis gave 69,427
cells. The figures before and after are given below, on ideal clocks and
placement-estimated parasitics.

================== ===================== =====================
Figure             Run 03 (c74c632)      Run 04 (a301ef4)
================== ===================== =====================
Setup WNS, func    -118.8 ps             -3.3 ps
Setup TNS, func    -67,518 ps            -10.1 ps
Hold WNS, func     -1.5 ps               -2.1 ps
Setup WNS, shift   +4,073 ps             +4,190 ps
Utilization        0.586                 0.549
Cell area          8,847 um2             8,727 um2
================== ===================== =====================

The worst path left runs from core_iter to a presence bit (-3.3 ps), followed
by return data bits to the data macros of bank 0 (about -2 ps). Both are within
the 62 ps aimed at for the trial netlist.

Not run
=======

The frozen RTL has not been taken through the clock tree, routing or sign-off.
The idle-power check has not been run on the frozen RTL. On a placement of
commit 557eaa4 (the gating change, one commit before the freeze), without a
clock tree, it read 4.29 mW idle against 38.8 mW for the workload, 11.1%, an
estimate on placement parasitics. The 23.5% of run 03 stays the figure of
record until the check runs on a tree-built database of the frozen RTL.

Some of the leaf gates added for idle power take enables straight from the
issue and return logic, because a loop start from idle must update presence
and masks at that same edge. Their setup after the clock tree has not been
timed. The east-end congestion of run 03's global route is a
floorplan matter and is not changed by this run.
