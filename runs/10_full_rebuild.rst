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
