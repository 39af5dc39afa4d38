.. ==========================================================================
.. 11_handoff_readback.rst
.. Hand-off views rewritten and read back against flat timing
.. ==========================================================================

======================================================
Hand-off views of run 11 read back against flat timing
======================================================

Cause
=====

Run 11's hand-off views were written by `make handoff` and never read back.
Looked at against flat timing of the same layout, they had four faults.

* The SDC files were copies of constraints/, which take their port budgets
  from the sign-off helper's reference register and do not read without it.
* The Liberty models left out the AXI4-Lite interface. axil_clk is defined
  on the divider gate's output, and write_timing_model writes arcs only
  against a clock on a port, so the 107 s_axil_* pins had none.
* write_timing_model sets the SDC's derates aside, so the setup and hold of
  run 11's models were those of an underated block. At SS, core_iter's setup
  read 388.6 ps in the model and 431.0 ps in flat timing with the 5% derates,
  and its hold 107.6 ps against 129.4 ps.
* There was no model at TT, where the power figures are given.

Fix
===

The hand-off stages were rewritten, and the views of run 11's final layout
were written again from a copy of it, with the flow's own extraction (the
same SPEF as sign-off's, byte for byte apart from the date).

* 7_1_extract also writes the sequential libraries without the clock gates'
  enable condition on the GCLK arc, as sign-off reads them. With the stock
  libraries the shift mode's reference register was another one
  (u_presence.hold_slot_q[8], mean arrival 276.9 ps at SS, against sign-off's
  291.0 ps), because gated registers get no clock edge when the test enable
  is held at 1.
* 7_2_sdc writes each mode's SDC at each corner with write_sdc after the
  port budgets are applied, and replaces each reference pin by its arrival
  (integration notes, section 1.2).
* 7_3_model writes each corner's model from the functional SDC without
  axil_clk, driving cells and uncertainty, and writes each setup and hold
  value again from the derated required time at its port.
* 7_4_views writes the LEF abstract, netlist and GDS as before.
  write_abstract_lef already gave the pins, obstructions and size that the
  floorplan asks for, and was left unchanged.

The first hand-off SDC timed the AXI4-Lite outputs 121 ps short of hold at
SS. A plain delay against a generated clock counts from the clock's edge at
its source pin, so the timer added axil_clk's insertion up to the divider
gate to a number that already held it, and gave a reconvergence credit:

.. code-block:: text

   Endpoint: s_axil_bvalid (output port clocked by axil_clk)
   Path Type: min
     10.00  268.84   clock uncertainty
    -32.14  236.69   clock reconvergence pessimism
    276.80  513.49   output external delay
           -121.23   slack (VIOLATED)

Those port delays now carry -source_latency_included. Each file below was
then read alone, without the helper, on the final layout with sign-off's
SPEF, and gave sign-off's worst slack on run 11 exactly.

============================== ======================== ========================
SDC, corner                    Setup, file (sign-off)   Hold, file (sign-off)
============================== ======================== ========================
func_slow.sdc, first version   +9.381 ps (+9.381)       -121.233 ps (+14.725)
func_slow.sdc, SS              +9.381 ps (+9.381)       +14.725 ps (+14.725)
func_fast.sdc, FF              +214.884 ps (+214.884)   +1.729 ps (+1.729)
shift_slow.sdc, SS             +4,199.384 ps            +14.866 ps (+14.866)
                               (+4,199.384)
============================== ======================== ========================

Read-back check
===============

checks/handoff_readback compares every port's setup, hold and late
clock-to-output in a wrapper around each model with flat timing of the final
layout on sign-off's SPEF at the same corner (integration notes,
section 1.4). On run 11's views it passed at all three corners:

.. code-block:: text

   corner interface             ports  setup_ps   hold_ps  clk_q_ps  early_ps  largest at
   SS     mem_ret0_ in            520      0.00      0.00         -         -  mem_ret0_data[406] setup_fall
   SS     core_freeze out           1         -         -      1.08    +23.49  core_freeze late_rise
   SS     desc_ready out            1         -         -      0.96   +203.09  desc_ready late_rise
   FF     s_axil_ in               62      0.00      0.00         -         -  s_axil_awaddr[11] hold_fall
   FF     core_freeze out           1         -         -      1.07    +11.70  core_freeze late_rise
   FF     desc_ready out            1         -         -      0.94   +101.80  desc_ready late_rise
   abstract: PASS 0; outline of LEF and GDS: PASS 157.842 x 157.950 um
   CHECK handoff_readback PASS 1.1ps 6.0ps (3 corners, 0 unmatched or empty; abstract PASS 0; outline PASS)

The same check with the FF model read against SS flat timing
(CHECK_CORNERS="SS=fast") failed, as it must:

.. code-block:: text

   SS     core_ in                 18    215.44     59.45         -         -  core_cons0_slot[1] setup_rise
   SS     desc_ready out            1         -         -    322.05    -85.13  desc_ready late_rise
   SS     res0_ out               514         -         -    213.77   -119.28  res0_data[86] late_rise
   CHECK handoff_readback FAIL 322.1ps 6.0ps (1 corners, 0 unmatched or empty; abstract PASS 0; outline PASS)

With the hand-off folder missing, it failed with `CHECK handoff_readback
FAIL unread 6.0ps`.

Not checked
===========

* `make handoff` itself was not run. Its stages were run one by one with
  FLOW_BUILD on a copy of run 11's final layout, with the commands that the
  recipe gives.
* The early clock-to-output is only shown. The model holds the latest one,
  and the earliest is shorter by up to 203.1 ps at SS and 101.8 ps at FF
  (desc_ready). Chip-level hold at the block's outputs was not timed.
* The models were not read into a chip-level flow, and the LEF was not
  routed to. func_typical.sdc, shift_typical.sdc and shift_fast.sdc were not
  compared with sign-off's slack.
* Each model lists VDD and VSS as plain input pins without arcs.
* The arcs through the staging macros rest on its typical-only view and are
  estimates.
