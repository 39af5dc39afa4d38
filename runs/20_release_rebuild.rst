.. ==========================================================================
.. 20_release_rebuild.rst
.. Run 20: both releases from one make signoff, and release 1.1's margins
.. ==========================================================================

=======================================================================
Run 20: both releases from one make signoff, and release 1.1's margins
=======================================================================

1. One make signoff for both releases
=====================================

Run 20 ran ``make signoff`` from a clean checkout of commit a06d0da on an
empty build folder, with the default SIGNOFF_JOBS of 8, 4 threads a stage
and 12 in detailed route. It started at 20:43 UTC and ended at 01:34 UTC
with exit status 0, after 4 h 51 min (17,433 s): 3 h 37 min for release
1.0, its sign-off, views and checks, then 1 h 14 min for the isolation ECO
(8_2_isolation_route 1,500 s), its sign-off, views and checks. The
flow, RTL, constraints, checks, ECO and sign-off files of a06d0da are those
of 91072a7, release 1.1's commit.

Every stage database of both releases is byte-identical to run 17's
(release 1.0) and run 19's (layout E), from 1_synth.v to final.odb. The
final GDS files differ only in the date fields of their library and
structure headers (1 BGNLIB and 154 or 155 BGNSTR records of about 13
million), sign-off's SPEF files only in their \*DATE line, and both final
pictures are the committed runs/layout.png and runs/isolation_layout.png
byte for byte. The ``--record`` runs left runs/signoff.csv unchanged.

=================================================== ====================================================
Run                                                 Verdict
=================================================== ====================================================
make signoff: signoff/slothbear_ldb.toml --record   SIGNOFF PASS slothbear_ldb: 28 passed; not
                                                    applicable: frozen, antenna, rebuilt, levels,
                                                    faults, record
make signoff: release 1.0 project checks            all 11 PASS (idle power 3.6%, buses held)
make signoff: signoff/slothbear_ldb_isolation.toml  SIGNOFF PASS slothbear_ldb-isolation: 29 passed;
--record                                            not applicable: antenna, rebuilt, levels, faults,
                                                    record
make signoff: release 1.1 project checks            all 12 PASS (idle power 3.5% held, 6.0% toggling)
signoff run signoff/slothbear_ldb.toml --release    SIGNOFF PASS slothbear_ldb: 29 passed, 1,888 s;
-j 4, started 00:13 beside the ECO                  not applicable: frozen, antenna, rebuilt,
                                                    levels, faults
signoff run signoff/slothbear_ldb_isolation.toml    SIGNOFF PASS slothbear_ldb-isolation: 30 passed,
--release -j 4, started 00:58 beside the ECO's      1,931 s; not applicable: antenna, rebuilt,
sign-off and checks                                 levels, faults
=================================================== ====================================================

The ECO's ``[frozen]`` comparison gave run 19's figures: ports, pins, pin
order, outline, clock tree and placement kept (0 changes each), 1,420 cells
added, none removed, resized or moved, and 4,669 nets rerouted. Sign-off's
figures equal run 19's: setup +7.3 ps at SS, hold +1.4 ps at FF, 136.05 mW,
9,597.7 um2 of cells and 595,854 um of wire for release 1.1, and +11.1 ps
of setup, +8.0 ps of hold (the worst over both modes), 135.05 mW and
582,062 um of wire for release 1.0. The project checks gave:

.. code-block:: text

   release 1.0 (build/checks)
   CHECK reset_x PASS - -
   CHECK latency PASS 5 6 (cycles, worst present line over 11 runs)
   CHECK freeze_path PASS 0 0 (start points other than registers; 1 registers drive core_freeze)
   CHECK hold_buffers PASS 2.82% 8%
   CHECK slvt_share PASS 2.69% 35%
   CHECK layout PASS 1.001 1.3 (aspect ratio; utilization 58.5%)
   CHECK clock_insertion PASS 335ps 350ps (divider 314ps 420ps)
   CHECK clock_skew PASS 59ps 80ps
   CHECK scan_shift PASS 16 16 (chains shifting end to end)
   CHECK idle_power PASS 3.6% 15% buses held while invalid
   CHECK handoff_readback PASS 1.0ps 6.0ps (3 corners, 0 unmatched or empty; abstract PASS 0; outline PASS)

   release 1.1 (build/checks_isolation)
   CHECK reset_x PASS - -
   CHECK latency PASS 5 6 (cycles, worst present line over 11 runs)
   CHECK freeze_path PASS 0 0 (start points other than registers; 1 registers drive core_freeze)
   CHECK hold_buffers PASS 2.78% 8%
   CHECK slvt_share PASS 2.74% 35%
   CHECK layout PASS 1.001 1.3 (aspect ratio; utilization 59.1%)
   CHECK clock_insertion PASS 339ps 350ps (divider 316ps 420ps)
   CHECK clock_skew PASS 58ps 80ps
   CHECK scan_shift PASS 16 16 (chains shifting end to end)
   CHECK idle_power PASS 3.5% 15% buses held while invalid
   CHECK idle_power PASS 6.0% 15% buses toggling while invalid
   CHECK handoff_readback PASS 1.0ps 6.0ps (3 corners, 0 unmatched or empty; abstract PASS 0; outline PASS)

Since the databases and the parasitics are those of runs 17 and 19, the
integration figures of runs/17_integration_figures.txt and
runs/19_integration_figures.txt hold for run 20's builds;
scripts/integration_figures.sh was not run again.

2. Paths of release 1.1 against release 1.0
===========================================

Run 19 left two of release 1.1's margins without a cause: the tags' setup at
SS fell by 3 to 6 ps, and the worst hold at FF fell from +8.3 to +1.4 ps.
Both were traced on run 19's builds, release 1.0 of run 17 and layout E,
each final database with its sign-off SPEF, in a session of one corner that
reads the SDC after the parasitics, as scripts/boundary_slack.tcl does
(report_checks -format full_clock_expanded, functional mode).

2.1 Tag setup at SS
-------------------

The worst tag path runs from mem_ret0_tag[2] to the enable of
u_presence.g_present[0].u_gate_present.u_icg in both releases, through the
same cells. Its slack fell from +14.2 to +7.3 ps:

================================================ ============ ============ =======
Item                                             Release 1.0  Release 1.1  Change
================================================ ============ ============ =======
Input delay (625 ps plus the reference's late    928.4 ps     932.7 ps     +4.3 ps
arrival)
Port to clock gate enable                        419.0 ps     424.0 ps     +5.0 ps
Capture clock at the clock gate                  1,439.2 ps   1,441.5 ps   +2.3 ps
Slack                                            +14.2 ps     +7.3 ps      -6.9 ps
================================================ ============ ============ =======

The core_clk port's wire is the same in both releases (its DEF routing is
identical), but sign-off's extraction gives its net 13.2 fF against
11.5 fF. Layout E adds coupling to the ECO's new channel 0 data nets that
run beside it: 2.7 fF to isolation_mem_ret0_data_378 alone, and smaller
amounts to isolation_mem_ret0_data_383, _223 and _249. The port net's late
delay rose from 34.9 to 38.9 ps, which moves every clock arrival and the
port budgets' reference register (u_req.g_channel[1].out_entry_q[27] at
307.7 ps, against u_req.g_channel[0].generation_q[12] at 303.4 ps). The
launch side takes the late delay and the capture side the early one, so the
check loses 2.0 ps net. On the data side, the net of the tag's wire
repeater (wire1809) went from 10.9 to 12.6 fF, with 1.5 fF of new coupling
to net1861, a release net routed again by the ECO, and that wire and the
buffer it drives took 3.1 ps more.

2.2 Return data hold at FF
--------------------------

The worst hold path runs from mem_ret0_data[221] to the write data of
u_stage0.g_bank[3].u_data.u_macro. The bit is one of the 320 whose port
drives no hold cell, so layout E gives it a BUFx2 input buffer at the pin
and an AND2x4 gate (RVT since stage 8_3) ahead of its released wire
repeater:

.. code-block:: text

   release 1.0                               Cap   Slew  Delay   Time
                        0.0  167.2 ^ input external delay
     1   34.8   58.2   60.6  227.8 ^ mem_ret0_data[221] (in)
               171.1    0.0  227.8 ^ wire2087/A (BUFx16f_ASAP7_75t_R)
     2   12.3   15.2   33.2  261.0 ^ wire2087/Y (BUFx16f_ASAP7_75t_R)
                             266.3   data arrival time
                             249.9   data required time
                              16.4   slack (MET)

   release 1.1
                        0.0  169.3 ^ input external delay
     1    2.5    9.3    2.6  171.9 ^ mem_ret0_data[221] (in)
     1    1.6    7.3   11.5  183.4 ^ isolation_mem_ret0_data_221_input/Y (BUFx2_ASAP7_75t_L)
     1   21.6   40.9   18.1  201.8 ^ isolation_mem_ret0_data_221_gate/Y (AND2x4_ASAP7_75t_R)
                78.2   21.7  223.5 ^ wire2087/A (BUFx16f_ASAP7_75t_R)
     2   12.3   12.8   26.0  249.4 ^ wire2087/Y (BUFx16f_ASAP7_75t_R)
                             254.5   data arrival time
                             253.1   data required time
                               1.4   slack (MET)

In release 1.0 the SDC's BUFx4_ASAP7_75t_R driving cell drove the bit's
35 fF wire from the port, which took 60.6 ps and left 171 ps of slew at the
repeater. In release 1.1 the buffer and the AND2x4 drive it in 54.2 ps with
78 ps of slew, and the repeater is 7.2 ps faster. The data path is 13.9 ps
shorter, and the bank 0 macro's write clock comes 3.2 ps later (the core_clk
port's coupling of section 2.1), against a 2.1 ps later reference arrival.
The bit lost 15.0 ps of hold. Release 1.0's worst hold, +8.3 ps from
mem_ret0_data[215], was on another bit of the same kind. The shift mode's
worst hold at FF, +1.5 ps in sign-off's report (release 1.0: +8.0 ps), is
the same path.

Both are review rows I8 and I9. Neither breaks a limit, and release 1.1
keeps them; the hold margin is listed as a weakness in the README.

2.3 Picture of the added cells
------------------------------

runs/isolation_cells.png is layout E's final layout with the 1,420 added
cells marked by kind, written by scripts/isolation_cells_image.py from the
final DEF: 704 gates after a pin hold cell (red), 320 input buffers with
their 320 gates (orange) and the 76 buffers of the two enable trees (blue).
The gates stand in the two east pin bands. One gate, that of
mem_ret0_data[354], stands 29 um inside the edge, after the pin hold cell
that release 1.0 placed 28 um from its pin, so that bit's pin net (about
40 um of wire in the final DEF) still toggles on an idle bus.

3. CI
=====

``.ci/run`` ran at 30ea161, which adds this record to the files of run 20,
from a fresh clone with an empty build folder and an empty HOME, on this
machine with nothing beside it, and passed in 939 s (5 passed, 0 failed),
within its 20-minute aim. A run with the whole environment emptied
(env -i) stopped at synthesis, because the flow reads $FLOW_HOME, which the
machine sets for every user.
