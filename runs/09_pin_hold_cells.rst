.. ==========================================================================
.. 09_pin_hold_cells.rst
.. ECO round with delay cells at the short pins
.. ==========================================================================

=============================================
Run 09: ECO round with hold cells at the pins
=============================================

Cause
=====

In run 08 the resizer's hold repair put its delay cells at the drivers of
the return nets, each cell then drove a whole routed wire, and the round
timed those wires from placement at less than half of their extracted load.
Setup repair misjudged resized nets the same way (runs/08).

Fix
===

The round on run 07's routed layout was changed as follows:

- Hold is repaired by delay cells put in front of each short endpoint's own
  pin with `insert_buffer -load_pins`, in up to four rounds, 10 ps to spare
  at the fast corner. An HB1xp67 goes where the pin keeps 150 ps of setup
  slack, a BUFx2 where it keeps 50 ps, and none elsewhere.
- Setup repair is left out. Two attempts with wires estimated at 1.8 times
  the platform's values were stopped with no better pass: sizing alone
  after 33 minutes, and every move after 17 minutes.
- Slew is repaired first with 10% margin.

Result
======

The round's own lines, on run 07's extraction:

.. code-block:: text

   slew repair: 63 violations, 105 buffers
   hold round 1: 1135 endpoints short, 1135 delay cells
   hold round 2:   82 endpoints short,   82 delay cells
   hold round 3:    3 endpoints short,    3 delay cells
   hold round 4:    1 endpoint short,     1 delay cell
   slow  setup_wns_ps    -24.7   hold_wns_ps    13.3
   fast                          hold_wns_ps    10.0

Legalization moved 1,326 cells by at most 6.9 um, and 9,384 nets were routed
again. Detailed route ended with 0 violations after three iterations (292,
then 2). Fill and the final database followed.

=============================== ===================== =====================
Session view, slow and fast     Before the round      After the round
=============================== ===================== =====================
Setup, slow                     -24.7 ps              -24.7 ps
Hold, slow                      -20.7 ps              +13.3 ps
Hold, fast                      -40.1 ps              +10.0 ps
=============================== ===================== =====================

What was not done
=================

The extraction after the round was written but not read, and the layout
was not signed off. The machine that held the database was replaced before
that, and the database was lost with it. Run 10 rebuilds the design from a
clean checkout with this round.
