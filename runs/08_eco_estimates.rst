.. ==========================================================================
.. 08_eco_estimates.rst
.. Third ECO round on run 07's layout, timed on placement estimates
.. ==========================================================================

=====================================================
Run 08: ECO round with placement estimates under SPEF
=====================================================

Cause
=====

Run 07's second ECO round timed every net that a move touched without any
wire, and its hold repair put delay cells at the return input ports that
then drove whole routed wires (runs/07). This round keeps run 07's
detailed-routed database and changes only the round. Every net is first
estimated from placement and the SPEF is read on top, so that a net that a
move changes falls back to its placement estimate rather than to no wire.
With that in place, setup repair used every move of the resizer again,
aimed 20 ps high.

A short session on run 07's routed database showed the fallback working:
after a delay cell was put in front of bank 6's wdata_in[43], the driver's
net read 22.0 fF from placement where the SPEF had given 22.9 fF.

Result
======

The round read its layout as clean before routing and was far from it after.

.. code-block:: text

   [INFO RSZ-0038] Inserted 105 buffers in 63 nets.
   [INFO RSZ-0051] Resized 50 instances: 10 up, 0 up match, 0 down, 40 VT
   [INFO RSZ-0032] Inserted 1002 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   hold round 1: 120 endpoints short, 120 delay cells
   slow  setup_wns_ps     20.5  setup_tns_ps        0.0  hold_wns_ps    13.3
   fast  setup_wns_ps    223.2  setup_tns_ps        0.0  hold_wns_ps     0.2

The changes touched 10,518 nets. Detailed route ended with 0 violations after
seven iterations (22,496 in the first). The extraction after the round gave:

.. code-block:: text

   slow  setup_wns_ps   -190.9  setup_tns_ps    -9101.4  hold_wns_ps    15.4
   fast  setup_wns_ps    142.0  setup_tns_ps        0.0  hold_wns_ps    -9.3

   mem_ret0_data[41] (in)
     1   14.60   69.02   38.04  985.59 ^ mem_ret0_data[41] (in)
     1   26.85  223.19  111.29 1096.88 ^ hold14325/Y (BUFx2_ASAP7_75t_R)
     2   26.39   45.69  139.47 1236.35 ^ wire1972/Y (BUFx16f_ASAP7_75t_R)
     1   24.31  572.14  352.97 1589.32 ^ hold14326/Y (HB4xp67_ASAP7_75t_R)
   u_stage0.g_bank[0].u_data.u_macro/wdata_in[41]          -190.86 (VIOLATED)

Diagnosis
=========

The same path, timed from placement on the saved database, reads 9.0 to
11.4 fF on the three new nets where the extraction reads 24.3 to 26.9 fF,
and 49.2 ps of slack. The return wires reach the banks around the macros,
and the routed wires are two to three times the Steiner estimate. Hold
repair puts its delay cells at the driver, so each cell drove a routed wire
that the round saw at less than half its load.

Sizing was misjudged the same way. core_cons0_slot[1] to
u_presence.capture_valid_q[0] read +3.6 ps from placement and -97.9 ps
extracted. Its buffer _097310_ had been resized, and its net of ten loads
read 19.8 fF estimated against 36.8 fF extracted.

Two more facts came from short sessions on run 07's database:

- `insert_buffer -load_pins` puts the new cell at the load pin, so the
  routed wire stays on the driver's side and the new net is short.
- A cell swapped by `replace_cell` loses the estimates of its nets. Bank 6's
  wdata_in[43] read +14.8 ps with an HB1 in front and -40.0 ps once the cell
  was swapped for an HB2. Reading the SPEF again after the edits restored
  neither the resized nets nor the changed ones (STA-1651, a pin no longer
  on its net).

Fix
===

The round was changed for run 09:

- Hold is repaired by delay cells in front of the short endpoints' own
  pins, in rounds, and not by the resizer's hold repair. An HB1 goes where
  the pin's setup slack keeps 150 ps and a BUFx2 where it keeps 50 ps.
- The slew and setup repairs estimate wires at 1.8 times the platform's
  values, the middle of the ratios that the sampled nets showed. Setup
  repair keeps every move, aimed 20 ps high.

============================== ======================= =======================
Own extraction, slow corner    Run 07, before ECO      Run 08, after ECO
============================== ======================= =======================
Setup                          -24.7 ps                -190.9 ps
Setup TNS                      -536 ps                 -9,101 ps
Hold, fast corner              -40.1 ps                -9.3 ps
Slew misses                    390                     372
============================== ======================= =======================

Run 08 was not signed off. Its database was replaced by run 09's round.
