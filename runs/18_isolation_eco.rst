.. ==========================================================================
.. 18_isolation_eco.rst
.. Return isolation ECO on release 1.0, first attempt
.. ==========================================================================

Run 18: return isolation ECO, first attempt
===========================================

Run 18 applied the return isolation change to the routed layout of release
1.0 (run 17's 5_7_hold_eco.odb) with ``make isolation``. The gates were
placed, but the incremental global route did not end, so the ECO has no
routed layout, no sign-off and no idle power figure yet.

1. Measurement before the change
--------------------------------

scripts/idle_power_breakdown.tcl summed, for each input bus, the
standard-cell power of its fanout cone up to the first registers and
macros, in the idle run of the bench on run 17's final netlist at TT. The
increase from the held case to the toggling case is listed below.

=============== ================== ==========================
Input bus       Toggling less held Decision
=============== ================== ==========================
mem_ret0_data   2.72 mW            gated
mem_ret1_data   1.52 mW            gated
mem_ret0_tag    0.22 mW            not gated, +13.7 ps at SS
mem_ret1_tag    0.21 mW            not gated, +13.6 ps at SS
desc_data       0.11 mW            not gated
core_cons slots 0.00 mW            not gated
=============== ================== ==========================

The tags' worst setup slack at SS is +13.6 ps (to the RETURN error cause
register) and +13.7 ps (to a presence clock-gate enable), less than an AND2
gate's delay at SS.

Release 1.0 idles at 1.23 mW held and 6.01 mW toggling, against 33.7 mW in
the workload. Without the two return data buses the toggling case is near
1.8 mW, about 5% (estimate from the cones, without the added cells).

2. Patch, synthesis and function
--------------------------------

eco/isolation/rtl.patch changes one file, slothbear_ldb.sv: 8 added lines and
3 changed connections. The patched copy synthesizes with the release's
script to 1,024 AND2x2_ASAP7_75t_L gates at the data pins, each enabled from
its channel's valid through buffers. eco/isolation/cones.tcl reads that
structure from the netlist by port name, and fails on release 1.0's netlist
("mem_ret0_data[0] is not read by exactly one cell").

The locked bench passed its 11 runs on the patched copy, with and without
+hold_idle_data. The probe bench (eco/isolation/tb) passed its 4 runs on the
patched copy and failed all of them on release 1.0's RTL at the first cycle
after reset. Two mutants written by hand were run: the valid stuck at 1 in
channel 0's gate passed the locked bench and failed the probe; one gated bit
stuck at 1 failed both. ``signoff run signoff/slothbear_ldb_isolation.toml
--only lock,design,bench,coverage,mutants`` passed every group: coverage
100% of lines and branches, mutants 30 of 30 and 20 of 20, with no mutant
drawn in the gating.

3. Placement
------------

The ECO script added 1,098 cells: 1,024 gates and, for each channel, a
BUFx12f root beside the valid pin, 4 BUFx12f branches and 32 BUFx6f leaves
of 16 gates each. Every released cell was locked. Legalization placed all
1,098 with an average move of 0.1 um and at most 8.6 um. The first tree
(BUFx4 root and leaves) left +4.7 ps of setup at SS on the path from
mem_ret1_valid through the tree and a gate into a staging macro, because the
data paths keep release 1.0's hold cells; the larger buffers gave it back,
and SS setup stayed at +11.1 ps. The FF hold figure of -35.9 ps is a gate
output timed with no wire: the gate now drives the released wire of the
port, which loses its parasitics until it is routed again.

4. Incremental global route
---------------------------

The nets on the new cells and every net of a cell within 1 um of one, 8,252
in all, lost their wires. ``global_route -end_incremental`` then ran for 3
hours 10 minutes on one thread without a message and was stopped. A stack
sample showed it in FastRoute's maze routing of the dirty nets
(FastRouteCore::mazeRouteMSMD under GlobalRouter::updateDirtyRoutes). The
likely cause is congestion at the east edge, where the 1,024 gates stand in
the columns beside the data pins among release 1.0's input and hold buffers.
That was not measured: no congestion map was written before the stop.

5. Release 1.0 rebuilt
----------------------

Beside the ECO attempt, ``make signoff`` ran from a clean checkout of
056fa9c on an empty build folder. Its 5_7_hold_eco.odb is byte-identical to
run 17's, and its sign-off gave ``SIGNOFF PASS slothbear_ldb: 28 passed``.
The run was paused after 5_7_hold_eco while the ECO's placement and route
ran, and resumed after the route was stopped.

6. Not run
----------

No detailed route, fill, GDS, sign-off beyond the function groups, hand-off
views or project check ran on the ECO layout. The next attempt should route
the placed ECO database with a full global route and its congestion report
first, and move the gates off the pin columns if the east edge overflows.
