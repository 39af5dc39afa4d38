.. ==========================================================================
.. 05_pins_and_tree.rst
.. East pins off the tier, clock tree and repair, RTL after the tree
.. ==========================================================================

==============================================
Run 05: east pins, clock tree and first route
==============================================

Causes
======

Run 03's global route overflowed 1,730 times, all on the horizontal layers
M2, M4 and M6, at x 80 to 156 um over the macro tier. The placed database of
run 04 showed why: 978 memory pins faced the tier (y 47 to 131 um on the east
edge), so the return bits reached bank 1's channels only over its east column
on M6, and about 1,750 of run 03's 5,063 hold buffers, those of the return
inputs, sat in the 10 um strip east of the tier.

.. code-block:: text

   east_pins_off_tier           978 memory pins facing it            none at y 54.00 to 110.08 um FAIL

The tree built on run 04's placement (RTL a301ef4) put the core_clk flops at
303.8 to 435.6 ps at the slow corner, and its repair, with both corners in
one session, ended at -75.6 ps setup and -57.4 ps hold. With one corner a
session, as sign-off times them, the same database read differently: the
crossings between core_clk and axil_clk met setup by 48 ps and hold by
7.4 ps, because with both corners loaded axil_clk's latency mixes them. The
real misses were three clock-gate enables:

.. code-block:: text

   u_ret.g_port[1].u_gate_bypass.u_icg/ENA (ICGx2_ASAP7_75t_L)   -75.52 (VIOLATED)
   u_regs.u_gate_pending.u_icg/ENA                                -72.39 (VIOLATED)
   u_presence.u_gate_hold.u_icg/ENA                               -67.19 (VIOLATED)

The first took the return tag through the slot compare, the second the
release count and error events, the third the freeze decision. Each gate's
clock arrives 50 to 150 ps ahead of its flops.

Fixes
=====

- Pins (148b200): port 1's return data is placed above the tier and every
  other memory pin below it. The floorplan check's new item
  east_pins_off_tier fails on the run 04 database and passes on the new one.
- RTL (2e4de83): the bypass register loads for every taken consume that meets
  a return on its port, while the read-out still selects it only for the
  consume whose own line is on the pins; the held-bundle and event registers
  run on the ungated clock. All eleven bench runs pass.
- Clock tree (0c90dea, 64f5b68): every clock gate becomes the ICGx5 SLVT gate
  before the tree is built; root, generator and register-tree gates move to
  the tree net that puts their flops' mean at 320 ps when the move gains more
  than its wire costs; each bank's macro branch is fed from an earlier tree
  net through a chain of buffers at the bank.
- Repair: setup after the tree with the slow corner alone, hold with both
  corners but without the core_clk and axil_clk crossings, which sign-off
  times one corner at a time; the HB delay cells allowed for hold; setup
  repair at global route with incremental rerouting.
- Own clock check (0ce968b): clocks are propagated before the placement
  estimate, which had left clock nets without wire parasitics. It had read
  259 ps where the flow timed 374.5 ps (the open clock_tree_agreement item);
  it now reads 417.1 ps at u_regs.error_pending_q[1] on a database where the
  flow reads 417.13 ps.

Tree variants
=============

Each variant was built on a placed database and read in the flow's tree
report (slow corner, nominal, placement estimates). The ICGx2 and ICGx5 rows
are on run 04's placement, the others on the placement of 2e4de83.

======================================= =================== ===================
Variant                                 core_clk flops      all core_clk sinks
======================================= =================== ===================
stock gates (ICGx2 LVT)                 303.8 to 435.6 ps   303.8 to 435.6 ps
ICGx5 SLVT gates                        307.1 to 390.1 ps   294.1 to 390.1 ps
register-tree gates moved, 1 ps/um      296.9 to 428.8 ps   283.5 to 428.8 ps
gates stay unless a move gains          303.7 to 375.9 ps   292.0 to 375.9 ps
as above, register tree at 280 ps       290.1 to 375.9 ps   290.1 to 375.9 ps
as above at 310 ps, 0.3 ps/um (kept)    304.7 to 375.9 ps   see below
======================================= =================== ===================

Routing
=======

Global route ended without overflow after 90 s (run 03: 1,730 overflow after
24 minutes). Setup on the routed estimates read -51.4 ps, on a request
arbiter path, and repair between the incremental routes took it to -22.2 ps
(198 cells resized, 15 buffers added). Detailed route ran on 8 threads for
98 minutes with a peak of 24.2 GB and ended without a violation.

.. code-block:: text

   M4              549907        150513           27.37%             0 /  0 /  0
   M6              404635        116283           28.74%             0 /  0 /  0
   Total          3171875        968178           30.52%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 574371 um.
   [INFO ANT-0002] Found 0 net violations.

Results
=======

The figures below are the flow's, on placement or global-route estimates,
with the macros' typical-only view, so they are estimates.

===================== =================== =================== ===================
Figure                Run 03 (c74c632)    Run 05 (2e4de83)    Limit
===================== =================== =================== ===================
Placed, func setup    -118.8 ps           +5.7 ps             0
Tree, flops, slow     295.2 to 374.5 ps   303.3 to 375.1 ps   350 ps
Tree, all sinks, slow skew 94.6 ps        skew 93.6 ps        80 ps
Setup after repair    -211.6 ps           +1.5 ps             0
Hold after repair     +6.2 ps             +7.9 ps             0
Hold buffers          5,063, 3.89%        1,113, 1.22%        8% of cell area
Global route          1,730 overflow      0 overflow          0
Setup, global route   -923.1 ps           -22.2 ps            0
Detailed route        not run             0 violations        0
===================== =================== =================== ===================

Sign-off
========

The full sign-off run (make signoff, 8 jobs, 44 minutes) was made on the
filled, routed database and its GDS. Its last line read FAIL only because
the pending list still named the checks that failed in run 03 and now pass;
the list was then brought up to date. A second full run with the new list
and --record (8 jobs, 47 minutes) wrote 21 figures to runs/signoff.csv and
ended as below.

.. code-block:: text

   SIGNOFF OPEN slothbear_ldb (not signed off): 26 passed; open: slack, electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   SIGNOFF FAIL slothbear_ldb (not signed off): 15 passed; failed: rtl, routing, power, ir, lvs,
   corners, parasitics, clocks, sdc, constrained, exceptions; open: slack, electrical, record

Its figures on extracted parasitics are given below.

===================== ============================================================
Check                 Outcome
===================== ============================================================
slack                 setup func SS -55.7 ps, 138 of 18,381 endpoints, worst from
                      core_iter into u_presence.class_queued_q; hold func FF
                      -9.7 ps, 32 endpoints, return inputs to bank 0's macros;
                      hold shift FF -9.8 ps, 53 endpoints; shift setup +4,135 ps
electrical            slew over 0.32 ns on 327 scan-enable pins at SS, worst
                      0.68 ns
clocks                mean arrival 328.3 ps at SS, skew 73.1 ps, port skew 28.8 ps,
                      clock slew 50.5 ps at TT (at most 60)
drc                   0 violations, 24,008 markers in rules that stock blocks break
routing, lvs          0 opens, 0 router violations, 574,372 um of wire
power                 134.3 mW on test=workload at TT, of which 102.0 mW macros
                      (estimate)
ir                    1.96% on VDD, 1.89% on VSS at the feed points (estimate)
===================== ============================================================

The own checks on the final database gave the figures below. The clock check
crashed on its first pin read with the sign-off SPEF, failed as unread, and
was fixed (a58d6e5) before it gave these.

.. code-block:: text

   CHECK hold_buffers PASS 1.77% 8%
   CHECK slvt_share PASS 2.27% 35%
   CHECK layout PASS 1.001 1.3 (aspect ratio; utilization 57.8%)
   CHECK clock_insertion FAIL 381ps 350ps (divider 342ps 420ps)
   CHECK clock_skew FAIL 88ps 80ps
   CHECK scan_shift PASS 16 16 (chains shifting end to end)
   CHECK idle_power FAIL 16.2% 15%

The idle share was 11.1% on run 04's placement without a tree (estimate).
With the tree built it is 5.371 mW idle against 33.095 mW on the workload,
standard cells only, at TT with sign-off's parasitics.

Not run
=======

No ECO round was run on the routed layout, so the setup, hold and slew misses
above stand as routed. The insertion limit is missed by 31 ps at the latest
generator and read-out flops, whose root gates sit at the earliest tree nets
near them; a shallower tree below those gates was not tried. The idle power
was not broken down by tree stage, register group or clock gate, so the
cause of the rise from 11.1% to 16.2% is not known.
