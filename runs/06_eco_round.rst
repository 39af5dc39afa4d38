.. ==========================================================================
.. 06_eco_round.rst
.. First ECO round on the routed layout of run 05
.. ==========================================================================

==========================================
Run 06: ECO round on the routed layout
==========================================

Cause
=====

Sign-off on run 05's routed layout left two items open. Slew was last
repaired at placement, and scan enable's buffers, sized on placement
estimates, drove up to 146 SE pins each over routed wires:

.. code-block:: text

   u_readout1.result_data_q[55]$_DFF_P_/SE    0.320000    0.681957   -0.361957 (VIOLATED)
   BUFx24_ASAP7_75t_SL load_slew1700 (.A(net1693), .Y(net1691));   145 SE pins on net1691

Setup missed by 55.7 ps at the slow corner from core_iter into the presence
logic and the tag macros' read address, and hold missed by 9.7 ps at the fast
corner from the return inputs to bank 0's write data. No stage after global
route repaired anything on extracted parasitics.

Fix
===

A new stage, 5_3_eco, works on the detailed-routed database (21fc2f9). The
routed layout is extracted in a session of its own, because extraction drops
the router's patches from the database. The round then repairs slew, setup and
hold on the extracted parasitics, legalizes only new and resized cells,
destroys the wires of every net whose pins changed, and routes those nets
again. The extraction script also serves the hand-off SPEF.

.. code-block:: text

   [INFO RSZ-0034] Found 70 slew violations.
   [INFO RSZ-0038] Inserted 117 buffers in 70 nets.
   [INFO RSZ-0051] Resized 258 instances: 78 up, 0 up match, 0 down, 180 VT
   [INFO RSZ-0032] Inserted 333 hold buffers.
   [INFO DRT-0267] cpu time = 04:46:30, elapsed time = 00:40:21, memory = 24031.00 (MB), peak = 26711.54 (MB)

The 452 new cells and the resized ones changed the pins of 1,330 nets, and
their detailed route ended with 0 violations. The stage took
59 minutes, 40 of them in detailed route on 8 threads.

Result
======

The sign-off run on the final database of this round gave the figures below,
against run 05.

============================== ======================= =======================
Item                           Run 05                  Run 06
============================== ======================= =======================
Setup, func, SS                -55.7 ps, 138 endpoints -43.8 ps, 91 endpoints
Setup TNS, func, SS            -1,418 ps               -1,733 ps
Hold, func, FF                 -9.7 ps, 32 endpoints   -7.6 ps, 12 endpoints
Hold, shift, FF                -9.8 ps, 53 endpoints   -7.7 ps, 37 endpoints
Slew over 0.32 ns              327 SE pins             none
Sign-off items open            slack, electrical       slack
Clock insertion (own check)    381 ps                  376 ps
Clock skew (own check)         88 ps                   88 ps
Idle power, buses held         not measured            4.1%
Idle power, buses toggling     16.2%                   16.3%
============================== ======================= =======================

Sign-off's own clock figures were 324.2 ps mean arrival, 72.9 ps skew and
28.6 ps port skew, and IR drop 1.96%. The idle figures come from the idle
power check, which now runs the idle and workload runs twice: with the
return and descriptor data held while their valid is low, as the
integration notes now ask, and with them toggling at random as before. The
4 mW between the two idle figures is the return data reaching the macros'
write data and the bypass registers through their input and hold buffers.
In run 05's idle window every root gate's enable stayed low and its gated
clock had no edge.

Two faults of the round itself were found, and both are fixed in the stage
for the next run (f415a91).

- Setup read +5.0 ps at the end of the round and -56.1 ps on the next
  extraction. A net that a move touches loses its extracted parasitics and is
  timed without wire (EST-0027, "no estimated parasitics. Using wire load
  models"), so every resize looked better than it was. Resizer parasitics
  from global routes (the detailed_routing source) stopped with RSZ-0074 on
  a routed net. The round now repairs setup by sizing and threshold swaps
  only, and aims 50 ps high.
- Hold read +2.3 ps at mem_ret0_data[435] to bank 6's wdata_in[51] in the
  round and -7.6 ps in sign-off. The SDC's port budgets count from the
  register whose arrival is nearest the mean, chosen when the SDC is read.
  The round read the SDC before the SPEF, and its reference register arrived
  196.0 ps in sign-off's session and 203.9 ps in the round's. The SPEF is now
  read before the SDC, as in sign-off.

The setup misses that remain start at mem_ret0_tag and core_iter, both in
cycle C0 of the plan's read-out pipeline: the return tag (625 ps input delay)
into the presence and freeze registers and a gate enable of the presence
logic, and the consume slot into the macros' read address. They are the paths
that the plan names as the tightest. Sizing alone is not expected to close
them.
