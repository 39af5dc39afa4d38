.. ==========================================================================
.. 16_release.rst
.. Run 16: release run from a clean checkout
.. ==========================================================================

==========================================
Run 16: release run from a clean checkout
==========================================

Run
===

Run 16 is the release run. It ran `make signoff SIGNOFF_JOBS=14` from a
clean checkout of commit bc1bd64 on an empty build folder, started at
16:24 UTC. That commit holds run 15's flow with signoff/pending emptied
and a comment of 4_1_cts.tcl corrected. Its stages ran on 4 threads, 12
in detailed route, as in run 15. CI ran beside it on the same commit and
passed in 2,001 s.

Repeatability
=============

Every stage up to 4_2_cts_setup wrote a database identical in content to
run 14's (the same MD5 sum). 4_2_cts_repair did not, although its inputs
had the same key. Its detailed placement mirrored one cell more:

.. code-block:: text

   run 14:  [INFO DPL-0020] Mirrored 33293 instances
   run 16:  [INFO DPL-0020] Mirrored 33294 instances

Its reports are identical to run 14's, so the one mirrored cell is the
whole difference, but the global route then took other paths, and every
stage after it differs:

=================================== ========================== ==========================
View                                Run 14                     Run 16
=================================== ========================== ==========================
Tree and repair, setup / hold       +0.6 ps / +7.7 ps          +0.6 ps / +7.7 ps
Global route, setup                 +0.1 ps                    -2.3 ps
Routed, extracted, setup / TNS      -21.1 ps / -269.0 ps       -42.3 ps / -843.4 ps
ECO round, extracted, setup / hold  -24.1 ps / -11.1 ps        -33.6 ps / -7.8 ps
=================================== ========================== ==========================

The same stage, run twice more on run 16's input from the main checkout,
mirrored 33,294 cells both times and wrote the same database as run 16.
optimize_mirroring in the installed OpenROAD is therefore not repeatable
between sessions. The later upstream change "dpl: make optimize_mirroring
deterministic" (OpenROAD pull request 10573) names the same fault. The
flow calls it in 3_5_place_dp, whose database was identical in run 16,
and in 4_2_cts_repair.

Result
======

The later stages of run 16 closed with more margin than run 15's. The
repair round read +4.3 ps of setup and -0.1 ps of hold after its reroute,
and 5_7_hold_eco put 6 delay cells in (2 nets with a wire end on a gcell
line inside a pin were routed again) and read +11.1 ps and +8.6 ps. The
command's verdict on the final layout was:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 419 s
   PASS  slack        36 of 36 items passed, 434 s
   PASS  drc          3 of 3 items passed, 925 s
   PASS  clocks       13 of 13 items passed, 2160 s
   SIGNOFF PASS slothbear_ldb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable because the checkout had no lock folder
beside it. Its signoff/ files are those that passed the lock in run 15.
The figures against run 15 are:

=============================== =============== ===============
Figure                          Run 15          Run 16
=============================== =============== ===============
Setup, func SS                  +1.1 ps         +11.1 ps
Setup, func TT / FF             +147.7 / +221.3 +146.5 / +215.8
Setup, shift SS                 +4,197 ps       +4,204 ps
Hold, func SS / TT              +26.5 / +13.2   +31.8 / +17.3
Hold, FF, func / shift          +1.5 / +1.5     +8.3 / +8.0
Worst slew, SS / FF             271.3 / 290.9   271.9 / 287.6
Clock skew (sign-off figure)    60.7 ps         59.6 ps
IR drop                         1.70%           1.72%
Power, TT                       135.1 mW        135.1 mW
DRC violations                  0               0
Wire length                     583,401 um      582,062 um
Cell area                       9,463.6 um2     9,453.7 um2
=============================== =============== ===============

The worst setup path runs from the descriptor register to the presence
class register, and the worst hold path from mem_ret0_data[215] to a
staging macro's write data, whose figures rest on the macro's typical-only
view.

The make then built the hand-off views and ran the project checks on the
same database, and every check passed:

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
--out build/signoff_release`, started at 22:34 UTC on the same build and
gave:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS slothbear_ldb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The integration notes still gave run 15's figures at the end of this run,
because the generator was not run on run 16's build. Run 17 rebuilt the
same layout on another host, and the notes now give its figures (runs/17).
