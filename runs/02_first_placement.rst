.. ==========================================================================
.. 02_first_placement.rst
.. Outline from the first synthesis and the first placement
.. ==========================================================================

==========================================
Run 02: outline and first placement
==========================================

The 8-stream netlist was taken through scan flop replacement, floorplan, power
grid, pin placement, scan stitching, timing-driven global placement, repair at
both corners and detailed placement (commit f022399).

Outline
=======

The floorplan script derives the outline from the synthesized area and prints
the derivation (build/slothbear_ldb/reports/floorplan_derivation.txt):

.. code-block:: text

   outline: cells 8014.7 um2 + macros 4213.4 um2 at 0.53 gives a core of 23072.0 um2
   outline: macro tier needs 152.4 um, core 152.388 x 151.470 um, aspect 1.01
   outline: fixed core 152.388 x 146.340 um, starting utilization 0.548

The core of 152.388 x 146.340 um (aspect ratio 1.04) was then fixed in the
floorplan script. The macro tier of both banks sets the width.

Placement
=========

Detailed placement met hold and missed setup by 54 ps, within the 62 ps
(5% of the period) aimed at for the trial netlist. A trial global route on the
placed design had no overflow on M2 to M7 after rip-up, with 36% of the
routing resources used and M3 the fullest at 50% (commit 36c6658).

================= ==========
Figure            Value
================= ==========
Setup WNS, func   -54.0 ps
Setup TNS, func   -6,798 ps
Hold WNS, func    +3.7 ps
Setup WNS, shift  met
Overflow          0
================= ==========

The worst paths ran from the error event registers through the counter adders
to the AXI4-Lite read data register (core_clk to axil_clk).
