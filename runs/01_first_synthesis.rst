.. ==========================================================================
.. 01_first_synthesis.rst
.. First synthesis and the choice of N_STREAMS
.. ==========================================================================

=====================================
Run 01: first synthesis, 12 streams
=====================================

The whole RTL (commit 7b1080d) was synthesized flat with Yosys for ASAP7 LVT
cells at the slow corner (flow stage 1_synth, per-unit counts from stage
1_count), with N_STREAMS at its planned value of 12.

Cause and decision
==================

The netlist held 74,386 cells, 1.55 times the planned 48,000. The counts by
unit are listed below (hierarchical count, one instance of each kind).

=============== ========= =============== =====================
Unit            Instances Cells each      Cells in all
=============== ========= =============== =====================
ldb_readout     2         13,271          26,542
ldb_sag         12        2,339           28,068
ldb_req         1         5,232           5,232
ldb_ret         1         3,158           3,158
ldb_presence    1         2,969           2,969
ldb_desc        1         1,818           1,818
ldb_regs        1         1,321           1,321
ldb_axil        1         370             370
=============== ========= =============== =====================

The read-out's 512-bit byte rotation and widening and the twelve generators
carry most of the count. The plan sets N_STREAMS within 8 to 16 to come
nearest the planned size, so N_STREAMS was set to 8 (commit 6208d9f). No
logic was added or removed for the count. The planned size is corrected to
the measured one (run 02), which stays below the specification's ceiling of
96,000 cells.

Figures
=======

The before-and-after figures are given in the table below. The 8-stream
figures are from the synthesis of commit 6208d9f. The protocol-model rules
(commit 84b9389) later took the count to 68,413 (run 03).

================= ============== ==============
Figure            12 streams     8 streams
================= ============== ==============
Cells (flat)      74,386         63,136
================= ============== ==============
