.. ==========================================================================
.. 10_full_rebuild.rst
.. Full rebuild from a clean checkout, ECO round routed again in full
.. ==========================================================================

=====================================================
Run 10: full rebuild and ECO round with a full reroute
=====================================================

Cause
=====

Run 09's database was lost before its sign-off, so the design was rebuilt
from a clean checkout at 234ffca with `make final`. The stages up to the tree
repeated run 07's figures exactly (+5.7 ps after detailed placement, +2.4 ps
and +7.9 ps of hold after the tree). Global route and detailed route came out
better than run 07's, for a reason that was not looked into: -11.4 ps after
the global-route repair against -38.5 ps, and on the round's own extraction
of the routed layout the following.

.. code-block:: text

   slow  setup_wns_ps    -12.0  setup_tns_ps      -21.8  hold_wns_ps    -6.7
   fast  setup_wns_ps    185.0  setup_tns_ps        0.0  hold_wns_ps   -26.7

Detailed route took 28 minutes on 12 threads and ended with 0 violations and
571,790 um of wire.

First ECO round
===============

The round of run 09 repaired 80 slew misses with 140 buffers and hold in two
rounds of delay cells (1,058 and 17), for +18.9 ps at the slow corner and
+10.0 ps at the fast one in its own view. Its incremental detailed route
then stopped in the first iteration:

.. code-block:: text

   eco: 1215 cells added, 9557 nets to route
   [ERROR DRT-1231] Pin u_req.g_channel\[1\].skid_entry_q\[39\]$_DFFE_PP_/SI does not have access point
       Completing 70% with 519 violations.

The flop's SI net had a new delay cell, so its other nets had been unrouted
too, as after run 07's first round. The pin's access points were blocked by
the kept wires of nets around it.

Fix
===

After the incremental global route, every signal and clock net loses its
wires and is routed again on its guides. The whole layout is then routed as
in the detailed-route stage, so no kept wire can block a pin.

Result
======

The round then routed clean. Detailed route of the whole layout ended with
0 violations and 587,382 um of wire. The round's own extraction after it:

.. code-block:: text

   slow  setup_wns_ps    -15.9  setup_tns_ps      -73.5  hold_wns_ps     7.1
   fast  setup_wns_ps    185.2  setup_tns_ps        0.0  hold_wns_ps    -7.4

============================== ======================= =======================
Own extraction                 Run 10, before ECO      Run 10, after ECO
============================== ======================= =======================
Setup, slow                    -12.0 ps                -15.9 ps
Setup TNS, slow                -21.8 ps                -73.5 ps
Hold, fast                     -26.7 ps                -7.4 ps
Hold TNS, fast                 -3,003 ps               -20.7 ps
Slew misses                    not counted             185 report lines
Cell area                      9,272 um2               9,364 um2
============================== ======================= =======================

The full reroute moved hold at the fast corner by 17 ps from the round's
own view (+10.0 ps), more than the 10 ps margin.

Sign-off
========

The full sign-off run on the final database, on 8 jobs, took 26 minutes:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
       fail slew/func/SS: 172 pins over; worst u_ret.g_port[0].bypass_q[420]$_DFF_P_/D 0.4621 ns (at most 0.32)
   OPEN  slack        31 of 36 items passed
       fail setup/func/SS: -0.015911 ns, u_presence.iteration_q[11]$_SDFFE_PP0P_/QN to u_req.g_channel[1].out_entry_q[41]$_DFFE_PP_/D; 12 of 18381 endpoints miss
       fail hold/func/FF: -0.00784 ns, mem_ret1_data[7] to u_ret.g_port[1].bypass_q[7]$_DFF_P_/D; 7 of 18381 endpoints miss
       fail hold/shift/FF: -0.015628 ns, s_axil_wdata[20] to u_axil.write_data_q[20]$_DFFE_PP_/D; 62 of 18381 endpoints miss
   SIGNOFF FAIL slothbear_ldb (not signed off): 26 passed; failed: electrical; open: slack

Every project check passed on the same database with sign-off's parasitics:
clock insertion 338 ps (315 ps behind the divider), skew 68 ps, hold buffers
1.63% of cell area, SLVT 2.57%, idle power 3.8%, 16 of 16 scan chains.
IR drop read 1.97% and power 134.6 mW (estimates, typical-only macro view).

The slew misses and the hold misses at the shift-mode AXI4-Lite inputs were
not looked into further. The round's own extraction after routing shows the
slew misses too (185 lines in its electrical report).

`make handoff` then wrote the GDS, LEF abstract, netlist, SDC of both modes,
and the SPEF and Liberty model of the slow and fast corners from this final
database, each corner's model in a session of its own. The views were not
read back into a top-level timing run.
