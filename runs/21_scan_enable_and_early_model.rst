.. ==========================================================================
.. 21_scan_enable_and_early_model.rst
.. Run 21: scan enable timed in shift mode, late and early timing models
.. ==========================================================================

=======================================================================
Run 21: scan enable timed in shift mode, late and early timing models
=======================================================================

1. Causes
=========

Two faults of release 1.1 were found in what sign-off times and in what the
hand-off model holds (design review, section 4, rows H1 and H2).

H1. The functional SDC held scan_en at 0 and the shift SDC held it at 1 by
case analysis, so no sign-off session timed a path from scan_en, for setup
or for hold, although the flow's constraint reader said that the shift
mode timed it. Its change between shift and capture must reach the 8,506
scan-enable pins (SE of every scan flop and every clock gate) through the
8, 64 and 512 buffers of its tree within one 10 ns shift cycle. The hand-off
model, written in the functional mode, had no arc for scan_en either.

H2. The model stage wrote one clock-to-output for each output, the latest.
The read-back check judged setup, hold and the late clock-to-output, and
only printed the early one. On runs 17 and 19 the earliest flat
clock-to-output at FF was shorter than the model's by a median of 7.9 ps,
by 16.7 ps at the next largest output, and by 104.6 ps at desc_ready (104.3
ps in release 1.1), which is driven through logic from several registers.
A chip that times hold at its registers capturing desc_ready with that
model sees the data about 105 ps later than it arrives.

2. Changes
==========

=========== ================================================================
Commit      Change
=========== ================================================================
eaf4a8f     constraints/shift.sdc holds scan_en by no case analysis, so
            sign-off's shift sessions time it as an input against scan_clk
            with the shift mode's port budgets. 5_4_shift_hold and the
            constraint check no longer lift that case analysis themselves.
0495826     7_3_model leaves scan_en free and writes a late and an early
            view at each corner. The early view lowers each output's
            clock-to-output table by the gap between the latest and the
            earliest flat arrival, underated and at the SDC's load. The
            read-back check times the wrapper with the late view for max and
            the early view for min, and judges the early clock-to-output
            against the same 6 ps as the late one.
25692da     Stage 8_4_isolation_slew repairs the nets that the isolation
            ECO routed again and that came back within 10% of the slew
            limit (section 4), added after this run's first sign-off of
            the isolation build.
=========== ================================================================

The RTL, the floorplan, the clock tree files and every stage up to
5_3_eco are unchanged.

3. Run
======

Run 21 ran ``make -j2 final isolation`` from a clean checkout of commit
c6b08e9 on an empty build folder, at 4 threads a stage and 12 in detailed
route, started at 12:43 UTC. The flow, RTL, ECO, check and sign-off files
of c6b08e9 are those of 0495826; c6b08e9 changed documents only. An earlier
start of run 21 on another host was stopped by the host's restart during
the sign-off of the isolation build, and none of its results are used
here.

The first try of the chain ran 4_2_cts_repair, whose detailed
placement mirrored 33,293 cells (the count of run 14), where runs 16 and
17 mirrored 33,294 from the same inputs (runs/16). Its global route read
+0.1 ps of setup, as run 14's did. The layout of 33,294 mirrored cells is
the one that releases 1.0 and 1.1 closed on, so the chain was stopped in
detailed route, the stage's stamp removed and the chain started again at
13:14 UTC. 4_2_cts_repair then mirrored 33,294 cells, and every later
figure up to the ECO round equals run 17's:

=================================== ========================== ==========================
View                                Run 17                     Run 21
=================================== ========================== ==========================
Tree and repair, setup / hold       +0.6 ps / +7.7 ps          +0.6 ps / +7.7 ps
Global route, setup                 -2.3 ps                    -2.3 ps
Routed, extracted, setup / TNS      -42.3 ps / -843.4 ps       -42.3 ps / -843.4 ps
ECO round, extracted, setup / hold  -33.6 ps / -7.8 ps         -33.6 ps / -7.8 ps
=================================== ========================== ==========================

The shift-mode round 5_4_shift_hold is the first stage whose inputs
changed. It now reads the shift SDC with scan_en free, as sign-off reads
it, so the SDC's port reference register is chosen among registers whose
clock passes every gate. Before the change the stage lifted the case
analysis itself, after the reference had been chosen with scan_en held at
1. The stage read -11.0 ps of hold at FF in the shift mode (TNS
-258.7 ps) on the AXI4-Lite input paths, and put 87 HB1 delay cells on
them in two rounds (55 and 32 endpoints). From that stage on the layout
differs from release 1.0's:

=================================== ========================== ==========================
View                                Run 17                     Run 21
=================================== ========================== ==========================
Repair round, extracted             +4.3 ps / -0.1 ps          +7.1 ps / +4.6 ps
Hold ECO, extracted                 +11.1 ps / +8.6 ps         +7.1 ps / +8.3 ps
Cell area after the hold ECO        9,454 um2                  9,450.0 um2
=================================== ========================== ==========================

5_7_hold_eco put 5 delay cells in, in one round, and its incremental
route ended with no violation. Its own report counts hold cells at 2.25%
of the cell area; checks/hold_buffers, which also counts the post-route
rounds' delay cells, reads 2.78%. The block's final database was written
at 15:49 UTC, and runs/21_layout.png is its final picture.

4. Isolation build
==================

The isolation ECO (release 1.1's patch, eco/isolation/) ran on the
block's 5_7_hold_eco database beside the block's fill, final stage and
sign-off, and wrote its first final database at 16:31 UTC. Its stages gave:

=================================== ========================== ==========================
View                                Run 19, layout E           Run 21
=================================== ========================== ==========================
Cells added                         1,420                      1,420
Nets routed again                   4,784                      4,789
Routed, extracted, setup / hold     +5.0 ps / -3.1 ps          +6.8 ps / -1.9 ps
After the threshold swap            +5.0 ps / +0.8 ps          +6.8 ps / +1.9 ps
Gates swapped to RVT                2                          4
Cell area                           9,598 um2                  9,594.0 um2
=================================== ========================== ==========================

8_1_isolation_place added 704 gates after a release pin hold cell, 320
input buffers with their 320 gates and the two enable trees of 512 sinks
(32 and 4 buffers each). 8_2_isolation_route routed 4,789 nets again with
29 critical or long neighbour nets kept, no global-route overflow and no
wire end on a gcell line inside a pin. 8_3_isolation_setup swapped the
4 gates within 3 ps of hold to RVT and found no setup endpoint short.
runs/21_isolation_layout.png is its final picture, and
runs/21_isolation_cells.png marks the added cells by kind
(scripts/isolation_cells_image.py on its 6_final.def). The gate of
mem_ret0_data[354] again stands after a pin hold cell of the block that
lies inside the edge: that cell (hold13590, HB4xp67) is 39.7 um from the
pin, measured from the pin to the cell's corner along x and y, so that
bit's pin net still toggles on an idle bus.

The first sign-off of this build (``--record``, -j 4, 2,165 s, ended
17:07 UTC) failed one check:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 750 s
         fail slew/func/SS: 2 pins over; worst u_ret.g_port[1].bypass_q[142]$_DFF_P_/D 0.3693 ns (at most 0.32), _124483_/A 0.3367 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst u_ret.g_port[1].bypass_q[142]$_DFF_P_/D 0.3208 ns (at most 0.32)
   SIGNOFF FAIL slothbear_ldb-isolation (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

(and the same two items in the shift mode). Both nets are released nets
that 8_2_isolation_route routed again because they lie within 1 um of an
added cell, and both came back longer. The input buffer of
mem_ret1_data[142] (input10601, BUFx2) drove 34.7 fF to a bypass flop
and a bank 1 macro's write data, with 231.8 ps at its output and 106 ps
of wire delay to the flop; mem_addr[22]'s inverter (_064222_, INVx1) drove
22.5 fF to the buffer before its output port. Neither had a transition
over the 200 ps with which 8_2 keeps a long neighbour's wire. 8_3's own
electrical report (8_3_isolation_setup.electrical.rpt) listed the same
two pins with the same figures, but no stage acted on it.

The stage 8_4_isolation_slew (commit 25692da) now runs between 8_3 and
fill, on 8_3's database with 8_2's extraction. It takes every load pin
within 10% of the limit (over 288 ps at either corner), 12 pins on 8
nets here. A driver with free sites to its right takes the smallest
larger size of its own kind and threshold flavour in place, so no
released cell moves; 5 did (four INVx1 to INVx2 on mem_addr[20], [22],
[32] and [36], and _124418_ BUFx2 to BUFx3). input10601 had no free site
beside it, so its net, the like net of mem_ret1_data[174] and the output
net of mem_addr[13] each took a BUFx4f repeater halfway between driver
and loads, placed with every other cell locked. 57 nets were routed again
(the changed nets and the other nets of their cells), and detailed route
ended with no violation after four iterations. On the stage's own
extraction no pin is over the limit, setup is +6.8 ps at SS and hold
+1.7 ps at FF (8_3: +6.8 and +1.9 ps). The stage took 1,366 s; fill and
the final stage followed, and the new final database was written at
17:41 UTC. runs/21_isolation_layout.png and runs/21_isolation_cells.png
are pictures of this database.


5. Sign-off
===========

The block's sign-off ran from the finished final database at 15:49 UTC,
beside the isolation ECO's stages, and its views and project checks
followed; the release-bar run started when the --record run ended:

=================================================== ====================================================
Run                                                 Verdict
=================================================== ====================================================
signoff run signoff/slothbear_ldb.toml -j 4         SIGNOFF PASS slothbear_ldb: 28 passed; not
--record, 2,309 s                                   applicable: frozen, antenna, rebuilt, levels,
                                                    faults, record
signoff run signoff/slothbear_ldb.toml -j 4         SIGNOFF PASS slothbear_ldb: 29 passed, 2,017 s;
--release, beside the isolation build's sign-off    not applicable: frozen, antenna, rebuilt,
                                                    levels, faults
make own-checks IDLE_POWER_CASES=held               all 11 PASS
signoff run signoff/slothbear_ldb_isolation.toml    SIGNOFF FAIL slothbear_ldb-isolation: 28 passed;
-j 4 --record, first isolation build, 2,165 s       failed: electrical (section 4)
signoff run signoff/slothbear_ldb_isolation.toml    SIGNOFF PASS slothbear_ldb-isolation: 29 passed;
-j 8 --record, after 8_4_isolation_slew, 1,285 s    not applicable: antenna, rebuilt, levels,
                                                    faults, record
signoff run signoff/slothbear_ldb_isolation.toml    SIGNOFF PASS slothbear_ldb-isolation: 30 passed,
-j 8 --release                                      1,186 s; not applicable: antenna, rebuilt,
                                                    levels, faults
make isolation-checks (both idle power cases)       all 12 PASS
=================================================== ====================================================

The block's figures: setup +7.1 ps at SS (func; +4,204.5 ps in the shift
mode), hold +7.6 ps at FF (func +7.6 ps, shift +7.6 ps; +31.3 ps at SS and
+16.8 ps at TT), no slew or capacitance over its limit (worst slew 279.1 ps
at FF), 0 DRC violations beyond the 24,388 markers of rules that stock
blocks break, 0 opens, shorts or router violations, 582,203 um of wire,
135.05 mW, 9,450.0 um2 of cells, and static IR drop 1.72% on VDD and
1.58% on VSS (estimates). The record's other changes from release 1.0
are timed_endpoints 47,648 (39,142), the 8,506 endpoints from scan_en,
and exceptions 1 (2), the shift SDC's case analysis being gone.

.. code-block:: text

   CHECK reset_x PASS - -
   CHECK latency PASS 5 6 (cycles, worst present line over 11 runs)
   CHECK freeze_path PASS 0 0 (start points other than registers; 1 registers drive core_freeze)
   CHECK hold_buffers PASS 2.78% 8%
   CHECK slvt_share PASS 2.63% 35%
   CHECK layout PASS 1.001 1.3 (aspect ratio; utilization 58.5%)
   CHECK clock_insertion PASS 334ps 350ps (divider 313ps 420ps)
   CHECK clock_skew PASS 58ps 80ps
   CHECK scan_shift PASS 16 16 (chains shifting end to end)
   CHECK idle_power PASS 3.6% 15% buses held while invalid
   CHECK handoff_readback PASS 1.0ps 6.0ps (3 corners, 0 unmatched or empty; abstract PASS 0; outline PASS)

The isolation build's figures after 8_4_isolation_slew: setup +8.2 ps at
SS (func, at a presence clock gate's enable from mem_ret0_tag[0];
+4,200.3 ps in the shift mode), hold +2.4 ps at FF (shift; func +2.5 ps;
+29.4 ps at SS and +16.8 ps at TT), at a bank 3 macro's write data from
mem_ret0_data[235] (review row I9; the figure rests on the macro's
typical-only view), worst slew 272.3 ps at SS, 0 DRC violations beyond
25,446 markers of stock rules, 0 opens, shorts or router violations,
595,910 um of wire, 136.06 mW, 9,594.5 um2 of cells, and static IR drop
1.72% on VDD and 1.58% on VSS (estimates). Its ``[frozen]`` comparison
with the block's 5_7_hold_eco database kept ports, pins, pin order,
outline, clock tree and placement (0 changes each), with 1,423 cells
added, none removed or moved, 5 resized and 4,707 nets rerouted.

.. code-block:: text

   CHECK reset_x PASS - -
   CHECK latency PASS 5 6 (cycles, worst present line over 11 runs)
   CHECK freeze_path PASS 0 0 (start points other than registers; 1 registers drive core_freeze)
   CHECK hold_buffers PASS 2.74% 8%
   CHECK slvt_share PASS 2.68% 35%
   CHECK layout PASS 1.001 1.3 (aspect ratio; utilization 59.1%)
   CHECK clock_insertion PASS 337ps 350ps (divider 316ps 420ps)
   CHECK clock_skew PASS 57ps 80ps
   CHECK scan_shift PASS 16 16 (chains shifting end to end)
   CHECK idle_power PASS 3.5% 15% buses held while invalid
   CHECK idle_power PASS 6.0% 15% buses toggling while invalid
   CHECK handoff_readback PASS 1.1ps 6.0ps (3 corners, 0 unmatched or empty; abstract PASS 0; outline PASS)

Idle standard-cell power is 1.231 mW against 34.875 mW at the workload
with the buses held, and 2.095 mW against 34.975 mW with them toggling.
The same checks on the first isolation build, before 8_4_isolation_slew,
had passed with the same figures, the read-back with 1.0 ps.

6. Paths from scan_en
=====================

Sign-off's shift-mode sessions of the block (timing/shift/CORNER/sta.tsv
of its --record run) hold 8,506 setup and 8,506 hold endpoints from
scan_en at each corner: the SE pin of each of the 8,475 scan flops and of
each of the 31 clock gates. The port is timed as an input against scan_clk
with the shift mode's budgets (5,000 ps late, 0 ps early against the
reference register at the mean clock arrival), so its change between shift
and capture is checked within one 10 ns shift cycle.

====== ============== ===================================== ============ ========================================
Corner Worst setup    Endpoint                              Worst hold   Endpoint
====== ============== ===================================== ============ ========================================
SS     +4,374.1 ps    u_gate_ro0.u_icg/SE                   +100.7 ps    g_stream[5].u_sag.address_q[7]/SE
TT     +4,526.1 ps    u_gate_ro0.u_icg/SE                   +69.2 ps     g_stream[5].u_sag.address_q[7]/SE
FF     +4,605.8 ps    u_readout1.u_gate_extend.u_icg/SE     +50.8 ps     g_stream[5].u_sag.address_q[7]/SE
====== ============== ===================================== ============ ========================================

No path from scan_en needed repair. The worst shift-mode setup of the
block stays on the issue inputs (+4,204.5 ps at SS, core_cons1_slot[0]).
The scan enable tree's report on sign-off's SS parasitics
(final.scan_enable.rpt) reads 589 nets and 588 buffers to 9,094 loads,
with the worst slew 135.8 ps at u_gate_ro0.u_icg/SE and no pin over the
limit, as before the change.
The isolation build's shift sessions gave the same 8,506 endpoints from
scan_en at each corner, with +4,374.0 ps of setup at SS and +99.2 ps,
+68.8 ps and +50.3 ps of hold at SS, TT and FF, at the same pins, and
its scan enable tree report reads a worst slew of 136.3 ps at the same
gate, with no pin over the limit.

7. Timing models and read-back
==============================

7_3_model wrote 5,072 setup and hold values from derated required times
at each corner, four more than before (scan_en's setup and hold, rise and
fall), and lowered 2,380 clock-to-output tables (1,190 outputs, rise and
fall) in each early view. The gap between the latest and the earliest
flat clock-to-output, underated, is at the block's final layout:

====== ======= ============== ============================ =======================
Corner Median  5% to 95%      Next largest                 Largest
====== ======= ============== ============================ =======================
SS     16.2 ps 14.6 to 17.7   36.8 ps (mem_req1_tag[5])    199.4 ps (desc_ready)
TT     11.4 ps 10.0 to 12.6   23.9 ps (mem_req1_tag[1])    143.7 ps (desc_ready)
FF     8.7 ps  7.5 to 9.8     17.9 ps (mem_req1_tag[5])    109.7 ps (desc_ready)
====== ======= ============== ============================ =======================

These figures are read from the first value of each table pair of the
late and early views of build/slothbear_ldb/handoff/.

The read-back check on the block's views (build/checks/handoff_readback.out)
compared 1,268 inputs and 1,190 outputs at each corner, scan_en among the
17 scan inputs, and passed:

.. code-block:: text

   corner interface             ports  setup_ps   hold_ps   late_ps  early_ps  largest at
   FF     scan_ in                 17      0.00      0.00         -         -  scan_en setup_rise
   FF     core_freeze out           1         -         -      1.01      0.91  core_freeze late_rise
   FF     desc_ready out            1         -         -      0.64      0.58  desc_ready late_rise
   FF     mem_req1_ out            50         -         -      0.71      0.64  mem_req1_addr[39] late_rise
   CHECK handoff_readback PASS 1.0ps 6.0ps (3 corners, 0 unmatched or empty; abstract PASS 0; outline PASS)

Every setup and hold difference is 0.00 ps at every corner, the largest
late clock-to-output difference 1.01 ps and the largest early one 0.91 ps
(core_freeze, at SS and at FF).

The isolation build's views, written from its final database after
8_4_isolation_slew, read back with every setup and hold difference at
0.00 ps, the largest late clock-to-output difference 1.08 ps and the
largest early one 0.97 ps (mem_req1_addr[12] at SS), and passed. Its
gaps are within 0.7 ps of the block's at the median and the next largest
output, and desc_ready's is 200.1 ps at SS, 144.1 ps at TT and 110.1 ps
at FF.

The check was seen to fail on views of the kind that release 1.1 handed
over. 356fd56's 7_3_model (one latest clock-to-output, scan_en held at 0)
wrote a view at each corner from the block's final database above, and
the read-back check of 0495826 read that view as both late and early
(CHECK_HANDOFF pointing at a folder of those files with the block's LEF,
GDS and hand-off SDC):

.. code-block:: text

   SS     desc_ready out            1         -         -      0.63    188.85  desc_ready early_fall
   TT     desc_ready out            1         -         -      0.62    135.95  desc_ready early_rise
   FF     desc_ready out            1         -         -      0.64    103.63  desc_ready early_rise
   FF     mem_req1_ out            50         -         -      0.71     16.63  mem_req1_tag[5] early_fall
   unmatched: scan_en setup_rise only in the flat timing      (four at each corner)
   CHECK handoff_readback FAIL 188.8ps 6.0ps (3 corners, 12 unmatched or empty; abstract PASS 0; outline PASS)

The columns after the port count are the largest setup and hold
differences and the largest late and early clock-to-output differences.


8. What was not run
===================

* ``make signoff`` as one command. The stages ran as ``make -j2 final
  isolation``, and the sign-off runs, views and checks of each
  configuration as listed in section 5, with the same commands as the
  make targets.
* A build of 25692da from a clean checkout in one go. Its stages up to
  8_3_isolation_setup and the block's are c6b08e9's by content, and the
  stages are keyed by content.
* The idle power check with the buses toggling on the block: the block's
  checks ran with the buses held only, as ``make signoff`` runs them.
  Release 1.0's block gave 17.8% with them toggling, over the limit; the
  isolation build meets it (section 5).
* scripts/integration_figures.sh on the block's build. The integration
  notes give release 1.0's figures in sections 1 to 7 and the isolation
  build's in section 8.
* The first try's layout of 33,293 mirrored cells past global route.

9. CI
=====

``.ci/run`` passed at c6b08e9 in 947 s from a fresh clone with an empty
build folder and an empty HOME, beside this run's flow (5 passed,
0 failed; global placement 611 s), and at 5c2b893, which adds this
record, in 913 s (15.2 minutes) in the same way with nothing beside it
(5 passed, 0 failed; global placement 600 s).
