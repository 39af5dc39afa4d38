.. ==========================================================================
.. 03_first_full_pass.rst
.. Clock tree, repair, global route and first sign-off run
.. ==========================================================================

=================================================
Run 03: clock tree, global route, first sign-off
=================================================

The placed database of run 02 (build/slothbear_ldb/3_5_place_dp.odb, 8,271
flops) was taken through the clock tree (4_1_cts), the repair on the built
tree (4_2_cts_repair) and global route (5_1_grt). Detailed route was held by
its gate, so the final database and GDS of this run carry no detailed
wiring. The full sign-off command was run on them in both modes at both
corners to list every miss.

Clock tree
==========

The first tree was built with the stock settings of the tree builder and the
macro clock pins left on core_clk. The builder gave the 18 macros and the 23
clock gates trees of their own and balanced them with chains of delay
buffers. With every macro hung afterwards on one net of the register tree,
the tree read as follows (4_1_cts.clock.rpt, slow corner):

.. code-block:: text

   core_clk flops         slow      7750   330.6   680.3   349.7
   axil_clk flops         slow        87   524.1   526.2     2.2
   bank 1 macros          slow         9   615.9   950.3   334.4

Three causes were found in the paths. A macro clock pin loads 25 fF (the
Liberty unit is pF), so 18 of them on one buffer took 260 ps. The delay chain
ahead of the divider gate overshot and put axil_clk at 524 ps. The chain
ahead of the ungated register tree (nine BUFx12, 20.8 ps each) put the ungated
flops about 40 ps behind the gated ones. The stage now builds an SLVT BUFx12
tree on M5 estimates, shortens the register-tree chain to the target, moves
the root, generator and divider gates to the tree nets that put the mean of
their flops at 320 ps, and gives each bank a buffered branch with one BUFx12
beside each macro, fed from the net that puts the macros about 30 ps ahead of
the flops around them.

.. code-block:: text

   register tree: ungated  374.2 ps (808), gated  359.3 ps (7463), chain of 9 at 20.3 ps, 3 removed
   pass 2 bank 0 from clknet_0_core_clk_regs         flops  340.3  feed  205.5  macros  318.4  lead  21.9 ps
   pass 2 bank 1 from core_clk_regs                  flops  326.4  feed  182.1  macros  284.6  lead  41.8 ps

Insertion and skew of each group after the repair on the tree are given
below (4_2_cts_repair.clock.rpt).

===================== ============ ============ ============ ============
Group                 Slow min     Slow max     Fast min     Fast max
===================== ============ ============ ============ ============
Flops on core_clk     295.2 ps     374.5 ps     178.6 ps     233.2 ps
Flops on axil_clk     282.7 ps     283.6 ps     264.6 ps     265.4 ps
Bank 0 macros         317.3 ps     319.8 ps     196.0 ps     198.6 ps
Bank 1 macros         279.9 ps     282.7 ps     172.1 ps     174.9 ps
All core_clk sinks    skew 94.6 ps              skew 61.1 ps
===================== ============ ============ ============ ============

The insertion limit of 350 ps is missed at the slow corner by the latest flops
(374.5 ps, the generators' and the return path's domains and the lockup
latches, whose active edge is the falling one). The skew limit of 80 ps is
missed at the slow corner by 14.6 ps, mostly because bank 1's macros lead by
42 ps where 30 ps was planned. The axil_clk figures are read with both corners
in one session, which mixes the generated clock's latency, and rest on the
sign-off run.

Repair on the tree
==================

The SDC was read again with the tree built, so that the port budgets count
from the mean clock arrival. The first repair stopped at its first pass for
more than 20 minutes. Its endpoints were the 8,000 scan-enable pins, whose
setup the flow's view (scan enable free, for hold repair of the shift paths)
timed at the functional period. That setup belongs to the shift clock and
sign-off's shift mode, so the flow now leaves it out and keeps the hold
checks. The repair then gave the figures below.

================= ================ ================ ===============
Figure            Before repair    After repair     Limit
================= ================ ================ ===============
Setup WNS, slow   -270.2 ps        -211.6 ps        0
Setup TNS, slow   -84,075 ps       -65,236 ps       0
Hold WNS, fast    -92.7 ps         +6.2 ps          0
Hold buffers      0                5,063            
Hold buffer area  0                369.1 um2, 3.89% under 8% of cells
Cell area         8,507 um2        9,498 um2        
Utilization       0.570            0.615            
================= ================ ================ ===============

The setup misses are not in the clock tree. The worst paths end on clock-gate
enables and on macro input pins:

.. code-block:: text

   core_iter (in) -> u_ret.g_port[0].u_gate_bypass.u_icg/ENA   -270.21  slack (VIOLATED)
   core_iter (in) -> u_ret.g_port[1].u_gate_bypass.u_icg/ENA   -264.09  slack (VIOLATED)
   core_loop_start (in) -> g_stream[7].u_sag.u_gate.u_icg/ENA  -221.36  slack (VIOLATED)
   mem_ret1_tag[0] (in) -> u_stage1.g_bank[1].u_data.u_macro   -170.99  slack (VIOLATED)

The bypass gates' enables come through about 25 gates from the issue port to
a gate whose clock arrives 130 ps ahead of its flops, and the gate wants 58 ps
of setup. Repair at this stage can shorten such a path only by sizing. The
change belongs to the RTL (a registered enable, or a data enable on the bypass
register), and was passed on to the RTL's owner.

Global route
============

The first global route ran 50 rounds on the platform's layer adjustment of
0.25 and had not ended after 25 minutes. With congestion allowed through
after 15 rounds, the router then took the trunk's non-default rule off one
clock net for each 15 rounds (GRT-0273, clknet_0_u_readout1.capture_clk, then
delaynet_4_core_clk) and had not ended after 35 minutes. Both runs were
stopped. With the rule taken off every clock net beforehand, the route ended
after 15 rounds with overflow (24 minutes):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              487130        247746           50.86%             1 /  0 / 127
   M4              514868        220144           42.76%             3 /  0 / 568
   M6              383502        151498           39.50%             3 /  1 / 886
   Total          2977707       1264463           42.46%            10 /  6 / 1730

Of the 1,372 congested gcells, 1,248 are short of horizontal tracks, and all
lie at x 80 to 156 um and y 40 to 100 um, most of them east of x 120 um: the
east strip and the rows beside the macro tier, where the 1,040 return bits
enter bank 1 (the case of design review R11). The placement-stage trial route
had no overflow, so the hold buffers on the return inputs and the tree's
cells take the rest. Setup read on the routed estimates fell to -923.1 ps at
the slow corner (-211.6 ps on placement estimates), as the congested nets
detour, and hold to -75.2 ps at the fast corner. The request to keep the
return pins off the stretch of the east edge that faces the tier, and to give
the rows above and below it the 16 um that the specification derives, went to
the floorplan's owner.

================= ================ ================
Figure            4_2_cts_repair   5_1_grt
================= ================ ================
Setup WNS, slow   -211.6 ps        -923.1 ps
Setup TNS, slow   -65,236 ps       -239,644 ps
Hold WNS, fast    +6.2 ps          -75.2 ps
Overflow          (not routed)     1,730
================= ================ ================

Sign-off run
============

The full run (signoff run signoff/slothbear_ldb.toml -j 4, 31 minutes) was
made on the filled, globally routed database and its GDS. Its last line:

.. code-block:: text

   SIGNOFF FAIL slothbear_ldb (not signed off): 14 passed; failed: rtl, structure, routing, power, ir,
   lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record

The outcome of each failed check is given below. Every miss stands in
signoff/pending with its figure.

=================== ========================================================================
Check               Outcome and cause
=================== ========================================================================
parasitics, slack,  could not run: extraction found no routed net, because detailed route
clocks, electrical, was held; both modes and both corners are therefore not timed on
sdc, constrained,   extracted parasitics in this run
exceptions, corners
power, ir           could not run, same cause
routing, lvs        83,033 of 83,109 signal nets open, same cause
rtl                 3 outputs, 4,946 registers and 34 macro inputs differ from the RTL: the
                    layout is from the synthesis before the RTL's later commits
structure           12 constant outputs (line-address bits 5:0) and 4 unread inputs
                    (AXI4-Lite address bits 1:0), both fixed by the interface; now listed,
                    and the check passed again alone (7 of 7 items)
record              runs/signoff.csv has no row yet
=================== ========================================================================

DRC passed on 52 of 256 windows (18,102 markers in 8 rules that stock blocks
break too), as did lock, design, bench, coverage, mutants, gatesim, size,
equiv, crossings, placement, macros, grid and goals. Of the project's own
checks (make own-checks), idle power failed at 23.5% against 15%, and the
rest passed, among them hold-buffer area at 4.92% (pre-tree and post-tree
hold buffers), insertion 259 ps (264 ps behind the divider) and skew 47 ps as
that check measures them.

Stage run times on 4 threads are listed below.

=============== ========= ===============================================
Stage           Time      Note
=============== ========= ===============================================
4_1_cts         429 s
4_2_cts_repair  1,077 s
5_1_grt         1,675 s   after two stopped runs (25 and 35 minutes)
5_2_drt         142 s     detailed route held by its gate
6_1_fill        54 s
6_2_final       77 s      GDS by KLayout and the picture
7_3_views       44 s      LEF abstract, netlist, GDS and SDC
=============== ========= ===============================================

Not run or not met
==================

Detailed route was not run: its gate wants a global route without overflow
and setup within 62.5 ps (5% of the period). Fill, the GDS and the sign-off
run were made from the globally routed database, so routing, LVS and every
check on extracted parasitics fail by construction. The SPEF and the Liberty
models of the hand-off were not built, since extraction found nothing to
extract; the LEF abstract, netlist, GDS and SDC were. The RTL has moved on
since this layout's synthesis, and the flow was not run again on it.
