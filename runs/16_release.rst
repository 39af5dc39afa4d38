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

When this record was written the run was in its repair round
(5_5_repair), whose own view before its reroute read +5.2 ps of setup at
SS and -5.9 ps of hold at FF, with 90 delay cells put in. Its sign-off
verdict, the release-bar run (`signoff run --release`, started by a
script once the verdict is SIGNOFF PASS, with its own output folder) and
its hand-off views had not been given yet. They belong to this record
once they are read.
