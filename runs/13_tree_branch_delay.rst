.. ==========================================================================
.. 13_tree_branch_delay.rst
.. Generators' clock branch, two fixes tried
.. ==========================================================================

===========================================
Run 13: the generators' clock branch
===========================================

Cause
=====

Run 12 missed the clock insertion limit (364 ps against 350 ps at SS) and
the skew limit (90 ps against 80 ps) on 317 request flops of channel 1,
all below the generators' root gate. The clock tree stage (4_1_cts) hangs
each gate, and each buffer that clocks flops straight from a root gate's
tree, on the tree net whose arrival puts the mean of its flops on the
275 ps target. The generators' flop buffers sat 30 ps above the target,
and 38 of them moved onto one net, which then drove 39 loads (67.6 fF) with
a 75 ps slew. The placement estimate does not see that load grow as the
buffers move, so it read 327 ps where sign-off read 364 ps.

Reading the branch on run 13's routed layout showed why those flops were
late in the first place. The tree builder treats the stream gates below
the generators' gate as macros and balances the flops' own subtree
against them with a delay buffer, delaybuf_31, in front of it. 4_1_cts
then moves the stream gates up the tree, so the delay buffer only delays
the flops. The capture clock path of the latest flop, from the
checks/clock_tree session on run 13's 5_2_drt database at SS, is:

.. code-block:: text

     2   13.1   61.2   29.9 1279.9 ^ core_clk (in)
     3   25.0   35.6   35.0 1314.8 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
     4   17.2   24.6   38.2 1353.1 ^ clkbuf_1_1__f_core_clk/Y (BUFx12_ASAP7_75t_SL)
     2   15.2   41.2   30.1 1383.1 ^ u_gate_gen.u_icg/GCLK (ICGx5_ASAP7_75t_SL)
     1    1.0   12.7   26.4 1409.5 ^ delaybuf_31_core_clk/Y (BUFx12_ASAP7_75t_SL)
     1    1.2   10.8   18.8 1428.3 ^ clkbuf_regs_3_core_clk/Y (BUFx12_ASAP7_75t_SL)
     8   30.5   38.3   27.9 1456.2 ^ clkbuf_0_clk_gen_regs/Y (BUFx12_ASAP7_75t_SL)
    10   24.4   32.9   38.3 1494.5 ^ clkbuf_2_2_0_clk_gen_regs/Y (BUFx12_ASAP7_75t_SL)
    14   24.7   32.5   34.1 1528.6 ^ clkbuf_3_5__f_clk_gen_regs/Y (BUFx12_ASAP7_75t_SL)
    12    6.8   16.7   35.0 1563.6 ^ clkbuf_leaf_45_clk_gen_regs/Y (BUFx12_ASAP7_75t_SL)
                16.9    0.9 1564.5 ^ u_req.g_channel[1].generation_q[31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

Fixes
=====

Run 13 (commit 8c147a9) bounded the hang at 8 moved clock pins on any
tree net. The overloaded net went away, but most of the generators' flop
buffers then stayed on their own nets, 30 ps above the target, and the
latest flop came out at 361 ps on run 13's detailed route. Run 13 was
stopped in its ECO round once this was read.

Run 14 (commit 25a6bf6) keeps the bound and takes the delay chain out
first. For each root gate with leaf gates, 4_1_cts follows the chain of
delay buffers from the gate's net to the flops' subtree and removes as
many as bring the flops' mean nearest the target. The stage's record
gives:

.. code-block:: text

   clk_gen   flops  309.8 ps ( 856) below clkbuf_regs_3_core_clk, chain of 1 at 24.1 ps, 1 removed
   clk_ro0   flops  267.4 ps (   5) below clkbuf_regs_2_core_clk, chain of 4 at 22.2 ps, 0 removed
   clk_ro1   flops  327.2 ps (   5) below clkbuf_regs_1_core_clk, chain of 5 at 21.3 ps, 2 removed

After that the generators' flop buffers were within 20 ps of the target
and stayed where the tree builder put them.

Results
=======

The table gives checks/clock_tree at SS (latest arrival with the SDC's
derates) on the databases named. Placement estimates read 9 ps under the
routed extraction on the generators' branch in run 13.

================================== ============== =========== ==========
Database                           Parasitics     Insertion   Skew
================================== ============== =========== ==========
run 12, final (leaf buffers moved) sign-off SPEF  364 ps      90 ps
run 13, 4_2_cts_repair (bound)     placement      352 ps      73 ps
run 13, 5_2_drt (bound)            extracted      361 ps      87 ps
run 14, 4_2_cts_repair (chain out) placement      334 ps      54 ps
run 14, 5_2_drt (chain out)        extracted      338 ps      62 ps
================================== ============== =========== ==========

The generators' group reads 327 ps in run 14 against 352 ps in run 13 on
the same estimates, and 333 ps on run 14's detailed route against 361 ps.
Read-out 1's flops are then the latest, at 334 ps estimated and 338 ps
routed.
Setup after global route and its repair is +0.1 ps in run 14, against
-29.0 ps in run 13 and -22.6 ps in run 12. Run 14's routed figures are in
its own record.
