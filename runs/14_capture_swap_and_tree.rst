.. ==========================================================================
.. 14_capture_swap_and_tree.rst
.. Run 14 sign-off: setup, slew and clock tree met, hold short at FF
.. ==========================================================================

==============================================================
Run 14: setup, slew and the clock tree met, hold short at FF
==============================================================

Changes
=======

Run 14 continues from run 13's placement (3_5_place_dp, itself identical
in content to a rebuild from an empty folder at this commit) and runs
every stage from the clock tree to GDS with `make signoff`. It holds four
changes against run 12, each aimed at one of run 12's misses.

- The clock tree takes out the delay chain in front of each gated root's
  flop subtree and bounds the hang at 8 moved pins a net (runs/13).
- 5_5_repair splits nets with 30% of slew in hand instead of 20%, since a
  net split there with 20% came out at 323 ps in run 12.
- 5_6_vt_swap also swaps the capturing register of a short path, whose
  LVT setup time was the last thing left on run 12's -2.6 ps endpoint.
- Behind a driver that is already SLVT, 5_6_vt_swap swaps that driver's
  own drivers. No slew violator was left for it in run 14.

Sign-off
========

The command's verdict on the final layout was:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 328 s
           fail pending/*: nothing fails under the pending row slothbear_ldb:electrical: remove the row
   OPEN  slack        34 of 36 items passed, 335 s
           fail hold/func/FF: -0.006591 ns (at least 0), mem_ret0_data[234] to u_ret.g_port[0].bypass_q[234]$_DFF_P_/D; 2 of 18381 endpoints miss, by 0.007612 ns in all
           fail hold/shift/FF: -0.006647 ns (at least 0), mem_ret0_data[234] to u_ret.g_port[0].bypass_q[234]$_DFF_P_/D; 2 of 18381 endpoints miss, by 0.007725 ns in all
   SIGNOFF FAIL slothbear_ldb (not signed off): 26 passed; failed: electrical; open: slack

The electrical failure is the pending row of run 12's slew miss, which no
longer fails and has been removed. The figures against run 12 are:

=============================== =============== ===============
Figure                          Run 12          Run 14
=============================== =============== ===============
Setup, func SS                  -2.6 ps         +3.2 ps
Setup, func TT / FF             +148.8 / +223.7 +147.3 / +221.4
Hold, func SS / TT              +30.8 / +16.6   +26.6 / +10.3
Hold, FF, func / shift          +6.5 / +6.6     -6.6 / -6.6
Worst slew, SS / FF             288.7 / 320.3   235.0 / 227.3
Clock skew (sign-off figure)    80.0 ps         60.4 ps
IR drop                         1.71%           1.70%
Power, TT                       135.4 mW        135.1 mW
DRC violations                  0               0
Wire length                     583,363 um      583,373 um
Cell area                       9,465.5 um2     9,463.1 um2
=============================== =============== ===============

Hold at the bypass registers
============================

Both short endpoints are return data inputs of port 0 into its bypass
registers (bit 234 at -6.6 ps and bit 220 at -1.0 ps). The input delay
counts from the port reference register that the SDC chooses, here
g_stream[3].u_sag.stride_q[21] at 172.8 ps, and the bypass register's
clock arrives 53.6 ps after it, where its last tree buffer alone takes
47.9 ps. The data path is a port and two BUFx16f buffers, 62 ps in all:

.. code-block:: text

                               0.0000    0.1728 v input external delay
      1    8.4939    0.0188    0.0091    0.1819 v mem_ret0_data[234] (in)
      1   15.4835    0.0103    0.0186    0.2005 v wire16092/Y (BUFx16f_ASAP7_75t_R)
      2    8.8311    0.0090    0.0308    0.2313 v wire2074/Y (BUFx16f_ASAP7_75t_R)
                     0.0145    0.0035    0.2348 v u_ret.g_port[0].bypass_q[234]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     12    9.4908    0.0146    0.0479    0.2259 ^ clkbuf_leaf_16_u_ret.g_port[0].bypass_clk/Y (BUFx12_ASAP7_75t_SL)
                     0.0146    0.0006    0.2264 ^ u_ret.g_port[0].bypass_q[234]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

wire16092 was put in by 5_5_repair's slew repair with the larger margin,
and the round's hold repair then judged the path on the placement
estimate of that new net. The round's own view before its reroute gave
+3.2 ps at FF, and its view after the reroute gave -6.1 ps. 5_6_vt_swap,
which reads the SDC before its parasitics and so judges port paths
against another reference register, read +0.7 ps. Since no threshold
swap slows a path that is already RVT, the two endpoints need delay cells,
which change wires. The flow's rounds reroute every net, and a reroute
moves every path's timing by a few ps, so a last round for two endpoints
was not started in this session. The incremental detailed route, with
the nets of run 12's DRT-1231 cause unrouted first, is the way to add
them without a full reroute, and has not been tried on a whole layout.

What was not run
================

Run 14 did not start from an empty build folder; its stages up to 3_5
were kept from run 13, whose 3_4 and 3_5 ran at commit 4b2724c's content,
which this commit keeps. No stage after 5_6 was changed by hand.

Project checks
==============

`make own-checks` on run 14's final layout, with sign-off's parasitics,
gave:

.. code-block:: text

   CHECK hold_buffers PASS 2.97% 8%
   CHECK slvt_share PASS 3.04% 35%
   CHECK layout PASS 1.001 1.3 (aspect ratio; utilization 58.6%)
   CHECK clock_insertion PASS 346ps 350ps (divider 313ps 420ps)
   CHECK clock_skew PASS 63ps 80ps
   CHECK scan_shift PASS 16 16 (chains shifting end to end)
   CHECK idle_power PASS 3.7% 15%
   CHECK handoff_readback PASS 1.1ps 6.0ps (3 corners, 0 unmatched or empty; abstract PASS 0; outline PASS)

reset_x, latency and freeze_path passed as well. The latest clock pins at
SS are read-out 1's flops at 346.5 ps, and the generators' group reaches
339.9 ps. The flow's own extraction of the detailed route had read 338 ps
(runs/13), so sign-off's parasitics put the tree 8 ps later. The idle
figure of 3.7% holds with the core's and memory's buses held while
invalid, the condition in section 4 of the integration notes. With those
buses toggling at random it is 17.8%, over the limit.
Scan enable reads 134.3 ps at its worst pin on sign-off's SS extraction.
