.. ==========================================================================
.. 07_tree_targets.rst
.. Clock tree rebuilt on lower targets, route and ECO round
.. ==========================================================================

==================================================
Run 07: clock tree on lower targets, route and ECO
==================================================

Cause
=====

The own clock check on run 05's extracted layout read 381 ps of insertion
against 350 ps and 88 ps of skew against 80 ps. Its groups showed where the
late flops were:

.. code-block:: text

   SS     u_gate_gen                   2293      331.1      380.7     49.6
   SS     u_gate_ro1                   2080      334.2      375.0     40.8
   SS     u_presence.u_gate_loop        414      355.7      377.7     22.0
   SS     macros_port1                   18      292.3      295.7      3.4

The tree had been built to put every domain's mean at 320 ps in the flow's
estimate, and the extracted layout came out later than that estimate. The
flow's estimate of run 05's tree gave a mean of 324.8 ps and a latest flop
of 348.6 ps, sign-off's extraction about 352 and 380.7 ps. So the latest
flops lie about 32 ps after the estimate, the mean 27 ps after it, and the
macros 10 to 20 ps after it. Within read-out 1, the stages that the tree
builder balanced below their root gate were 26 ps apart (capture 364.0 ps
mean, result 337.7 ps).

Fixes
=====

The tree (0c911ae, 53a9625) aims the estimate at 275 ps for the gated
domains and 265 ps for the register tree, 75 ps under the limit. The steps
that this needed were found one at a time on the same placement, each from
the tree report and the flow's estimate of every sink:

- The leaf gates below each root gate (read-out stages, bypass registers,
  generators) move on their root gate's tree as the root gates do on the
  main tree.
- The register-tree leaf gates load the top of the register tree when they
  move onto it, which made it 32 ps slower, so its delay chain is trimmed a
  second time after they move.
- A gate whose best net lay far away moved there and came out late (the
  descriptor gate moved 130 um and its flops arrived 51 ps after the target).
  A gate whose best net is more than 60 um away now takes a nearer, earlier
  net and a chain of buffers beside it.
- Each bank's macro feed is chosen near the bank (1 ps per um), because
  bank 0's feed swung between nets 40 and 113 um away and never settled. The
  lead is aimed at 15 ps, which the extracted layout turns into about 30.
- Flops clocked straight from a root gate's tree (the read-out valid flags)
  sat behind the delay that the tree builder had put in for the leaf gates,
  so the buffers that drive them move too. A gate or buffer within 20 ps of
  its target stays, because 60 leaf buffers of the generators' tree moved for
  5 to 19 ps each and piled onto a few nets.

The tree variants below are the flow's estimate on the placement of
2e4de83 (slow corner, placement parasitics), in the order in which they were
built.

======================================= ========= ================= ==============
Variant                                 Mean      Latest sink       Macros
======================================= ========= ================= ==============
run 05's tree, targets 320 and 310 ps   324.8 ps  348.6 ps          282.1 to 293.6
targets 285 and 275, leaf gates moved   297.0 ps  361.7 ps          271.9 to 287.7
register chain trimmed after the gates  291.7 ps  317.7 ps          263.4 to 314.5
targets 275 and 265, near macro feeds   285.8 ps  327.1 ps          255.4 to 275.4
far gates fed through buffers           288.3 ps  324.8 ps          259.3 to 264.7
flop buffers moved, 20 ps dead band     288.6 ps  312.9 ps          265.0 to 268.3
======================================= ========= ================= ==============

The last variant was routed. Its detailed route ran on 12 threads, and the
ECO round ran with the two fixes of run 06.

Result
======

Global route ended with 0 overflow and setup at -38.5 ps on its estimates
(run 05: -22.2 ps), now from u_desc.descriptor_q into the presence class
registers and the generators' stride registers. Detailed route ran on 12
threads in 63 minutes (run 05: 98 minutes on 8) and ended with 0
violations.

The own clock check read the detailed-routed database of this run, before
any ECO round, with its own extraction of the routed wires (no via
resistance, so an estimate against sign-off's extraction). Both clock
targets are met there:

.. code-block:: text

   SS     all_core_clk                 8453      274.6      345.4     70.8
   SS     macros_port0                   18      306.7      311.7      5.0
   SS     macros_port1                   18      278.6      282.8      4.2
   SS     u_gate_ro1                   2080      314.3      345.4     31.1
   CHECK clock_insertion PASS 345ps 350ps (divider 318ps 420ps)
   CHECK clock_skew PASS 71ps 80ps

============================== ======================= =======================
Own check, slow corner         Run 06 (final)          Run 07 (routed, no ECO)
============================== ======================= =======================
Latest flop or macro pin       376.2 ps                345.4 ps
Skew over every core_clk sink  88.0 ps                 70.8 ps
Behind the divider             339.8 ps                318.0 ps
Hold buffers, after the tree   1,113, 1.22%            999, 1.10%
============================== ======================= =======================

The ECO round's first extraction read setup at -24.7 ps and hold at -40.1 ps
at the fast corner, all of the hold misses on return inputs to the staging
macros' write data (8,285 ps in all). The macros' clock arrives later here
against the register that the port budgets count from, so those inputs need
more delay than in run 05.

What failed
===========

The first ECO round stopped in detailed route after 56 minutes, and saved
nothing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ret.g_port\[0\].bypass_q\[34\]$_DFF_P_/SE does not have access point
   Error: 5_3_eco.tcl, 147 DRT-1231

Its hold repair had also stopped short, with RSZ-0064 after 1,105 delay
cells at -21 ps on the return inputs. The round was changed for a second
attempt (a919a9d): the other nets of every cell on a changed net lose their
wires too, and an endpoint still short of hold after repair gets a delay
cell in front of its own pin while its setup slack keeps 60 ps.

The second attempt routed clean. It added 1,385 cells (1,105 delay cells from
repair, then 120 and 57 more at single pins), rerouted 18,605 nets, and its
detailed route took 51 minutes on 12 threads with 0 violations. Its own
extraction afterwards showed the layout broken for setup:

.. code-block:: text

   slow  setup_wns_ps   -544.8  setup_tns_ps   -72395.2  hold_wns_ps     8.3
   fast  setup_wns_ps     -8.9  setup_tns_ps       -8.9  hold_wns_ps   -10.9
   mem_ret0_data[221] (in)
     1   25.72  604.57  408.97 1458.54 ^ hold14974/Y (HB4xp67_ASAP7_75t_R)
     2   14.50   47.00  168.35 1626.89 ^ wire2087/Y (BUFx16f_ASAP7_75t_R)
     1   23.60  554.01  317.60 1944.49 ^ hold14975/Y (HB4xp67_ASAP7_75t_R)
   wire1936/A                            320.00  824.59 -504.59 (VIOLATED)

Hold repair put delay cells at the return input ports, and each then drove
the whole routed wire to its bank (25 fF, 600 ps of slew). The round timed
those new nets without wire, as it times every net that a move touches
(EST-0027), so it saw neither the slew nor the delay. In run 06 the same
repair added 333 cells and no such path appeared. 467 of the 954 slew misses
are on these cells.

The fix is to time touched nets from placement instead of without wire:
estimate every net from placement after the SDC is read, so that the
resizer keeps that source for the nets it changes, and read the SPEF once
more on top, which replaces the estimate on every net that it names. It has
not been run. A third round costs about 90 minutes and its sign-off run
another 50, which did not fit in this session, so run 07 has no sign-off
run, and its database is not handed off.

============================== ======================= =======================
Extracted, own extraction      Run 07, before ECO      Run 07, second round
============================== ======================= =======================
Setup, SS                      -24.7 ps                -544.8 ps
Hold, FF                       -40.1 ps                -10.9 ps
Slew misses                    390                     954
Hold buffers                   999, 1.10%              2,281, 2.47%
============================== ======================= =======================
