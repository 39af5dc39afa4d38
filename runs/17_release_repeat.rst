.. ==========================================================================
.. 17_release_repeat.rst
.. Run 17: release 1.0 rebuilt on another host
.. ==========================================================================

===========================================
Run 17: release 1.0 rebuilt on another host
===========================================

Run
===

Run 17 ran `make signoff SIGNOFF_JOBS=14` from a clean checkout of commit
13ed96f on an empty build folder, started at 00:54 UTC at the beginning of
a session on a new host. The flow, RTL, constraints, checks and sign-off
files of 13ed96f are those of bc1bd64, the release commit of run 16. Later
commits changed only runs/, doc/, scripts/ and the README. The checkout
stood beside the lock folder, so the lock check was applied this time. The
stages ran on 4 threads, 12 in detailed route, as in run 16.

The make ended at 03:55 UTC, 3 hours after its start, against about 6 hours
for run 16 on the earlier host. Global placement took 470 s (1,140 s in
run 16), detailed route 1,745 s, the ECO round 1,816 s, the repair round
2,075 s and the hold ECO 974 s.

Repeatability
=============

Run 16 found that optimize_mirroring in 4_2_cts_repair mirrored 33,294
cells where run 14 had mirrored 33,293 from the same inputs (runs/16). Run
17 mirrored 33,294, as run 16 did, and every later figure equals run 16's:

=================================== ========================== ==========================
View                                Run 16                     Run 17
=================================== ========================== ==========================
Tree and repair, setup / hold       +0.6 ps / +7.7 ps          +0.6 ps / +7.7 ps
Global route, setup                 -2.3 ps                    -2.3 ps
Routed, extracted, setup / TNS      -42.3 ps / -843.4 ps       -42.3 ps / -843.4 ps
ECO round, extracted, setup / hold  -33.6 ps / -7.8 ps         -33.6 ps / -7.8 ps
Repair round, extracted             +4.3 ps / -0.1 ps          +4.3 ps / -0.1 ps
Hold ECO, extracted                 +11.1 ps / +8.6 ps         +11.1 ps / +8.6 ps
Hold ECO delay cells, hazard nets   6, 2                       6, 2
=================================== ========================== ==========================

The sign-off record that --record wrote (runs/signoff.csv) is unchanged,
figure for figure, and the final layout picture (runs/layout.png) is the
same file byte for byte. The two runs therefore built the same layout. The
one differing mirror count of run 14 against runs 16 and 17 stays
unexplained, and a rebuild on another host or build of OpenROAD can still
differ from release 1.0.

Result
======

The command's verdict on the final layout was:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 207 s
   PASS  drc          3 of 3 items passed, 427 s
   PASS  clocks       13 of 13 items passed, 1084 s
   figures: ... cell_area_um2=9453.7 wire_length_um=5.8206e+05 power_mw=135.05
            period_ns=1.25 setup_slack_ns=0.011082 hold_slack_ns=0.008012
   SIGNOFF PASS slothbear_ldb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The make then built the hand-off views and ran the project checks on the
same database. Every check passed with run 16's figures:

.. code-block:: text

   CHECK clock_insertion PASS 335ps 350ps (divider 314ps 420ps)
   CHECK clock_skew PASS 59ps 80ps
   CHECK hold_buffers PASS 2.82% 8%
   CHECK slvt_share PASS 2.69% 35%
   CHECK layout PASS 1.001 1.3 (aspect ratio; utilization 58.5%)
   CHECK scan_shift PASS 16 16 (chains shifting end to end)
   CHECK idle_power PASS 3.6% 15%
   CHECK handoff_readback PASS 1.0ps 6.0ps (3 corners, 0 unmatched or empty; abstract PASS 0; outline PASS)
   CHECK latency PASS 5 6 (cycles, worst present line over 11 runs)
   CHECK freeze_path PASS 0 0 (start points other than registers; 1 registers drive core_freeze)
   CHECK reset_x PASS - -

The release-bar run, `signoff run signoff/slothbear_ldb.toml --release -j 8
--out build/signoff_release`, started at 03:56 UTC on the same build, beside
the integration figures, and ended at 04:12 UTC. It held the design's own
bench to the release bars of coverage and mutants, with the same four
survivors as before (README), and compared the record with
runs/signoff.csv:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 765 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS slothbear_ldb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Integration figures
===================

scripts/integration_figures.sh ran on run 17's build beside the
release-bar run, and its output is runs/17_integration_figures.txt. The
integration notes and the watch items of the design review now give these
figures in place of run 15's. The main changes from run 15 are a 12 ps
earlier clock at SS (insertion 335 ps against 347 ps, skew 59 ps against
63 ps), bank 1's macros within 4 ps of each other (20 ps on run 15), and
+20.8 ps of setup on the freeze decision (+10.8 ps).

CI
==

`.ci/run` ran at 13ed96f from an empty build folder beside run 17's
placement and passed in 697 s, within its 20-minute aim:

.. code-block:: text

   3_3_place_gp 435
   --- signoff_function passed
   --- signoff_early passed
   3 passed, 0 failed
   real    11m37.421s

At d9315a5, which adds this record and the notes' new figures, `.ci/run`
passed in 807 s from an empty build with an empty environment and HOME,
with nothing beside it (global placement 522 s).
