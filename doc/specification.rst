.. ==========================================================================
.. specification.rst
.. Block specification with floorplan and clocking
.. ==========================================================================

===========================
Slothbear-LDB specification
===========================

Slothbear-LDB is the loop load staging buffer of a VLIW vector DSP core. Its
stream address generators fetch 512-bit lines from data memory ahead of the
modulo-scheduled loop that consumes them. The lines return out of order from
eight pseudorandomly interleaved banks and wait in two staging arrays, one for
each load port, until the core consumes them. The core is frozen only when a
consumed line is still absent. The block is built in ASAP7 for 800 MHz as one
flat block of about 69,000 standard cells and 18 SRAM macros.

The slots of each port form a rotating frame whose base advances by one slot
per iteration, and a latency register holds the memory latency that the
compiler assumed. Both are taken from the Cydra 5 (The Cydra 5 Departmental
Supercomputer: Design Philosophies, Decisions, and Trade-offs, sections "The
context register matrix" and "The memory latency register"). Ports, registers
and the cycle rules seen at them are given in the Slothbear-LDB interface
specification and are not repeated here.

Figures marked as estimates rest on the typical-only view of the staging
macro or on the first area estimate. Figures that a run will produce are left
to runs/ and named as such.

1. Operation
============

1.1 Loops and streams
---------------------

A loop is set up with one 128-bit descriptor for each stream (interface
specification, sections 2.7 and 4). A descriptor binds a stream to a load port
and gives its start address, stride, line count, element format and a window
of consecutive slots in the port's frame. Loop start clears every presence
bit, sets both bases to zero, inverts the generation bit and arms every
configured stream. Each core_iter advances both bases by one slot when its
bundle is taken. A stream with window offset O and depth W keeps its line k in
slot (O + k) modulo 64, and requests the line as soon as the window reaches
it. At each advance the slot that leaves a stream's window is released, and a
line that was never requested by then is skipped.

The core consumes a line by its offset from the port's base, as in a rotating
register file. A line is present if its presence bit is set or if its return
is on the pins in the same cycle. A present line is on the result bus five
cycles after the consume. An absent line freezes the core from the next cycle
until it arrives, and every read-out stage holds while the core is frozen.

1.2 Requests, returns and the latency register
----------------------------------------------

Each slot has an outstanding bit and the generation of its request. The slot
is reserved when its request enters the channel's output registers, and the
request's cycle is recorded when the channel accepts it. A return is written
only if its slot is outstanding with the tag's generation and that generation
is current (interface specification, section 3.2). A new loop can therefore
start while the previous loop's requests are still out, and their returns are
dropped without error. A request on a released slot becomes stale and its
return is dropped in the same way.

The latency register holds the latency L that the compiler assumed, counted
from the acceptance of a request to its return on the pins. When a consume
finds its line absent, the line's age is compared with L, and the freeze is
counted as a late return or as an early consume (interface specification,
section 2.5).

1.3 Latency reference points
----------------------------

The block's latencies are counted between the points in the table below.
Cycle t is the clock period that ends with the edge that samples the inputs
of cycle t.

================== ================================ ======================================= ==================
Quantity           From                             To                                      Cycles
================== ================================ ======================================= ==================
Request delay d    core_iter taken in cycle c       Request valid on its channel, cycle c+2 d = 1
Memory latency L   Edge that accepts the request,   Return on the pins, cycle a+L           Latency register,
                   at the end of cycle a                                                    20 after reset
Read-out           Consume taken in cycle t         Result on resP_data, cycle t+5          5
Freeze decision    Bundle that does not complete    core_freeze high, cycle t+1             1
                   in cycle t
Return to consume  Return on the pins in cycle u    Consume of that slot in cycle u sees    0
                                                    the line
================== ================================ ======================================= ==================

Frozen cycles are not counted in the read-out latency. The specification's
limit for a consume of a present line is six cycles, so the read-out has one
cycle of margin.

1.4 Window rule
---------------

Let core_iter take the iteration count to k-W+1 in cycle c. This makes line k
of the stream requestable, so its request is on the channel in cycle c+2 and,
if accepted there, returns in cycle c+2+L. The earliest consume of line k is
in the bundle whose core_iter starts iteration k, (W-1)·II cycles after cycle
c, where II is the initiation interval. The line is therefore present at its
consume when

    (W-1)·II >= L + d + 1 = L + 2

This is the rule of the interface specification, section 2.4. It assumes that
the channel accepts each request in the cycle in which it is first offered and
that no other stream of the port competes for that cycle. The smallest window
depth for some schedules is given below.

==== ==== ============ ======================================
II   L    Smallest W   Streams of that depth in 64 slots
==== ==== ============ ======================================
1    20   23           2
2    20   12           5
4    20   7            9
1    61   64           1
==== ==== ============ ======================================

L = 61 is the longest latency that one stream of full depth covers at II = 1.

1.5 Throughput
--------------

Sustained throughput is two lines written and two lines read every cycle, one
of each on each port, with no freeze while every return meets L. Each port's
macros have one write port and one read port, and request channel C carries
only port C's requests, so a port never takes two returns in one cycle.

The workload run of the testbench (test=workload) measures the figures below
over its steady-state window. Every run that consumes also reports its longest
consume-to-result time of a present line. Sign-off holds these figures to the
targets in the table.

=============================== =================== ==========================
Figure                          Target              Measured
=============================== =================== ==========================
line_reads_per_kcycle           at least 2,000      test=workload, see runs/
line_writes_per_kcycle          at least 2,000      test=workload, see runs/
freeze_cycles                   0                   test=workload, see runs/
present_latency_cycles          at most 6           largest over all runs,
                                                    see runs/
=============================== =================== ==========================

1.6 Special cases
-----------------

A loop start is held, with the core frozen, while a slot still holds a request
of the generation that the start would make current. A consume that no armed
stream will ever fill completes in the cycle after its lookup, with resP_err
set, and counts a VOID error. An error of the schedule therefore cannot freeze
the core until reset. A consume while no loop is active is void as well. Descriptors are refused while the core is frozen, and a descriptor taken
before a pending loop end belongs to the ending loop. The rules are in the
interface specification, sections 2.3, 2.6 and 2.7. Each reset alone is
specified in section 6 of that document.

2. Units
========

The block is built from the units in the table below. Each unit is one module
in its own file, and every macro and clock gate is instantiated through a
wrapper.

======================== ============================================ ==================================
Unit                     Function                                     Main storage
======================== ============================================ ==================================
ldb_sag (x N_STREAMS)    Holds one descriptor, steps the address,     About 140 flops each
                         counts lines and window credits, raises
                         line requests
ldb_desc                 Decodes and checks descriptors, loads the
                         addressed generator
ldb_req                  Round-robin arbiter for each channel,        2 x 57-bit output register and
                         reserves slots, writes the tag entry at      skid entry, 2 x 64 outstanding
                         acceptance                                   bits with their generation
ldb_ret                  Checks returns against outstanding bit and   2 x 512-bit bypass registers
                         generation, writes the macros, sets
                         presence, loads the bypass register
ldb_stage (x 2)          Staging array of one port                    8 data macros and 1 tag macro
ldb_presence             Presence bits, rotating bases, held          128 flops
                         consumes, slot lookup, freeze decision
ldb_readout (x 2)        Capture, byte rotation, sign extension and   About 1,600 flops each
                         widening, result register
ldb_regs                 Register file on core_clk
ldb_axil                 AXI4-Lite slave interface on axil_clk
ldb_clkdiv               AXI4-Lite clock divider from a clock gate
ldb_clkgate              Wrapper of the ASAP7 integrated clock gate
ldb_sram_64x64           Wrapper of the fakeregfile_64x64 macro
======================== ============================================ ==================================

2.1 Sizing parameter
--------------------

N_STREAMS sets the number of stream address generators. It was planned as 12
and may lie between 8 and 16. The first synthesis checked the planned 48,000
cells, and N_STREAMS was then set within its range to come nearest. No logic
is added or removed to reach a count.

The first synthesis gave 74,386 cells at N_STREAMS = 12, with 2,339 cells in
each generator and 13,271 in each read-out. N_STREAMS is therefore 8, the
lowest value of its range, and the planned size is corrected to the count at
8 streams. The synthesis at RTL freeze gave 69,427 cells (runs/, run 04), and
the synthesis after the clock-gate changes of run 05 gave 69,942. The values
are listed below.

==================== ============ ============ ====================================
Parameter            Planned      Range        After the first synthesis
==================== ============ ============ ====================================
N_STREAMS            12           8 to 16      8
Standard cells       48,000                    69,427 at RTL freeze, the corrected
                                               planned size (run 04)
Standard-cell area   6,500 um2                 8,271 um2 with scan flops (run 04)
==================== ============ ============ ====================================

2.2 Staging macros
------------------

Each of the 18 macros is a fakeregfile_64x64 (1R1W, 64 words of 64 bits,
synchronous read). A line's 512 bits are split over the eight data macros of
its port, 64 bits each, addressed by the slot number. Whole words are always
written, so the write mask is tied high. The tag macro of each port holds the
stream, iteration, byte offset, format, error flag and request cycle of each
slot. It is written by request issue at acceptance and read with the data.

The shipped Verilog model of the macro has other ports, so the project has its
own model, which holds the read data until the next read. The macro's figures
used in this document are listed below. Its Liberty view is typical only, so
every figure that rests on it is an estimate, and sign-off derates the macro
by 10% on both sides.

============================ ================ ================================
Figure                       Value            Basis
============================ ================ ================================
Size                         8.36 x 28 um     LEF
Area                         234 um2          LEF
Signal pins                  208, on M4,      LEF
                             one 28 um side
Clock pins                   rclk, wclk       LEF
Clock to read data           218 ps           typical view, estimate
Setup and hold of inputs     50 ps            typical view, estimate
Power at full load           1.2 mW           specification's estimate
============================ ================ ================================

2.3 Read-out pipeline
---------------------

The read-out of each port has the stages below. Cycle numbers count from the
consume on the west pins and exclude frozen cycles.

====== =======================================================================
Cycle  Work
====== =======================================================================
C0     Consume arrives at 440 ps. Slot = base + offset. Read address and
       enable reach the port's nine macros, which read at the end of C0.
       Presence lookup, including the returns on the pins in this cycle.
       Freeze decision registered.
C1     Macro read data, or the bypass register when the line is written at
       the same edge as the read. Capture register beside the macros.
C2     Byte rotation by the tag's byte offset.
C3     Sign extension and widening by the tag's format.
C4     Result register near the north edge, which drives resP_* from C5.
====== =======================================================================

A return is written into its macros at the end of the cycle in which it is on
the pins. A consume whose bundle completes in that same cycle reads at the
same edge and takes the line from the bypass register. The bypass register
loads in every cycle in which a taken consume meets a return on its port,
and the read-out selects it only for the consume whose own line is on the
pins. C1 captures in the cycle after the completing one, so a later load is
never selected. A held bundle reads its lines from the macros at the edge
where it completes. The macros hold their
read data until the next read, so a frozen read-out loses nothing.

3. Pins
=======

The ports are listed in the interface specification, section 1. For the
floorplan they count as below. Pins are placed at least two tracks apart on
their two layers, which gives at most 18.2 pins per um of edge on either
pair. The last column is the least length of edge that they need.

===== ============================================= ===== =========== ===========
Edge  Ports                                         Pins  Layers      Edge
===== ============================================= ===== =========== ===========
West  core_* issue port, core_freeze, desc_*        149   M4, M6      8 um
North res0_* (west half), res1_* (east half)        1,028 M5, M7      28 um each
East  mem_req0_*, mem_req1_*, mem_ret0_*,           1,156 M4, M6      64 um
      mem_ret1_*
South s_axil_*, axil_clk_phase, scan_*, core_clk    142   M5, M7      8 um
===== ============================================= ===== =========== ===========

The east edge carries the 1,040 return bits (two channels of valid, 7-bit tag
and 512-bit data) and the 114 request nets. No memory pin faces the macro
tier, because only M6 runs east to west over the macros. Port 1's 512 return
data pins are placed above the tier and need 28 um of the 45 um there. The
other 644 memory pins (port 0's return data, both channels' return valid,
tag and ready, and the requests) are placed below the tier and need 36 um of
the 52 um there. core_clk is at the middle of the south edge.

4. Clocks and modes
===================

4.1 Clocks
----------

The block has two modes, func and shift, with the clocks below. There are no
asynchronous clocks.

========== ======== ========================= ========= ==========================
Clock      Mode     Source                    Period    Notes
========== ======== ========================= ========= ==========================
core_clk   func     port core_clk             1.25 ns   SS 0.63 V 100 C, hold
                                                        also at FF
axil_clk   func     output of the divider     2.5 ns    generated from core_clk,
                    clock gate                          edges 1, 2 and 5
scan_clk   shift    port core_clk             10 ns     every flop on one clock,
                                                        scan_en timed as data
========== ======== ========================= ========= ==========================

Setup uncertainty is 38 ps and hold uncertainty 10 ps on every clock, with a
5% derate early and late on cells and nets.

axil_clk is core_clk passed by a clock gate whose enable toggles every cycle.
axil_clk_phase is a registered replica of that enable, so a master on core_clk
launches and samples at axil_clk's edges (interface specification, section
6.1). The crossing between the two clocks is synchronous and timed, without a
synchronizer. In shift mode the gate's test enable, driven by scan_en, passes
the scan clock. The shift mode's constraints hold scan_en by no case
analysis, so that its change between shift and capture is timed as data
against scan_clk at every scan-enable pin and clock gate.

4.2 Clock gating
----------------

Gating is in two levels. Root gates near the clock root switch off the
read-out of each port, the return path, and the generators with request issue
when no loop is active, which the idle power target needs. A unit's root gate
stays on while any of its stages holds a valid entry, any slot is outstanding,
or a descriptor is being loaded. Leaf gates enable each read-out stage's
register bank and each generator. The held-bundle registers and the
counters' event registers are not gated, because their enables would come
from the freeze decision and the return checks, the latest signals of C0.
Every gate's enable is forced on while its domain is in reset, so that
synchronous resets act. A leaf gate's enable is forced on in every cycle with
the reset low. A root gate's enable register is set by the first edge that
samples the reset low, so a closed root gate passes edges from the second
such edge, and a reset of one cycle leaves the registers behind it as they
were. The gates are ASAP7 integrated clock gates with the test enable on
scan_en.

A root gate sees its clock earliest, so its enable has the least setup time.
Root-gate enables therefore come straight from registers placed beside the
gate. The freeze register is replicated for the same reason, with one copy at
the west pin and one beside each read-out root gate.

4.3 Clock tree
--------------

The tree is built from the south edge. The macros' clock pins hang on the same
tree as the flops, not on a tree of their own. They are planned about 30 ps
early against the flops around them, which gives hold margin at the macro
inputs and setup margin on the macro read data. The budgets are given below.
The measured figures come from the clock-tree run and are recorded in runs/.

=================================== ============ ================================
Quantity                            Limit        Plan
=================================== ============ ================================
Insertion to every flop and macro   350 ps       300 to 340 ps (estimate)
clock pin
Insertion behind the divider        420 ps       divider gate and its branch
                                                 within 70 ps
Skew, macro clock pins included     80 ps        30 ps of it taken by the early
                                                 macro clock pins
Macro clock pins against nearby     about 30 ps  early by design
flops
Hold buffer area                    under 8% of  5.5 to 8% (estimate)
                                    cell area
=================================== ============ ================================

The insertion limit matches the core's own tree, so that the port budgets of
section 5.1 hold against the core's registers.

The tree is built in five steps. Every clock gate is first replaced by the
strong SLVT gate (ICGx5), because the RTL's ICGx2 takes about twice as long
into a root gate's load and the deepest branch passes a root and a leaf
gate. The tree builder then balances the register tree and every gated
branch, and the delay chain in front of the register tree is shortened to
its target. Each root gate is then moved to the tree net that puts the mean
of its flops nearest 275 ps (slow corner, estimate before routing), and each
leaf gate below it, and each buffer below it that clocks flops straight, to
the net of the root gate's tree that does the same. A gate or buffer within
20 ps of the target stays, and one whose best net lies more than 60 um away
is fed from a nearer, earlier net through a chain of buffers beside it.
The register-tree leaf gates follow in the same way, and the register tree's
delay chain is shortened again for the load that they add. Last, each bank's
macro clock pins are hung on a branch of their own, fed from an earlier tree
net through a chain of buffers at the bank, aimed 15 ps ahead of the flops
around the bank.

The targets lie under the plan's figures because the extracted layout is
later than the estimate. On run 05 the latest flops arrived 32 ps after the
estimate and the mean 27 ps after it, while the macros moved by 10 to 20 ps,
so a 15 ps lead in the estimate gives about the planned 30 ps.

5. Timing budgets
=================

5.1 Port budgets
----------------

Port delays count from the mean clock arrival at the block's registers, as
sign-off measures them. They are given below, with the minimum delay 0 on
every port.

============================================ =========== ==========================
Ports                                        Delay       Time left in the block
============================================ =========== ==========================
core_* issue inputs, desc_*                  440 ps in   810 ps
mem_ret*, mem_req*_ready                     625 ps in   625 ps
s_axil_* inputs                              1,250 ps in 1,250 ps of 2,500 ps
core_freeze                                  690 ps out  560 ps
res0_*, res1_*                               500 ps out  750 ps
mem_req*, mem_ret*_ready                     560 ps out  690 ps
s_axil_* outputs                             1,250 ps    1,250 ps of 2,500 ps
                                             out
desc_ready, axil_clk_phase                   500 ps out  750 ps
============================================ =========== ==========================

5.2 Paths in C0
---------------

The tightest core_clk paths are in C0. Each budget below is the time left for
logic and wires after the port delay, the setup uncertainty (38 ps), the early
derate of the capture clock (5% of 350 ps, about 18 ps) and, at a macro, its
setup (50 ps) and its early clock (30 ps). The late derate then takes 5% of
the path's own delay, and a flop's setup comes out of the figure. Budgets at a
macro are estimates.

================================================ ========= ============================
Path                                             Budget    Note
================================================ ========= ============================
core_consP_slot to macro read address and        674 ps    adder, fan-out to nine
enable                                                     macros across the bank
core_consP_slot to freeze registers              754 ps    adder, 64:1 presence lookup
mem_retC_tag and valid to freeze registers       569 ps    tag compare, crosses the
                                                           core from the east edge
mem_retC_tag to macro write enable and address   489 ps    outstanding and generation
                                                           lookup, fan-out to 8 macros
mem_retC_data to macro write data                489 ps    farthest macro about 125 um
                                                           from the east pins
mem_retC_data to bypass register                 569 ps
================================================ ========= ============================

The return tags have 185 ps less than the consume slots and come from the
opposite edge. The presence logic and the freeze decision are therefore placed
south of the banks near the middle of the block, not at the west edge.

5.3 Other core_clk paths
------------------------

The paths below leave the C0 registers or the macros. Their budgets are
computed in the same way, with the late derate of the launching clock (about
18 ps) taken off. A root gate's enable has one period less the gate's early
arrival against its enable register, which is why that register is placed
beside the gate.

================================================ ========= ============================
Path                                             Budget    Note
================================================ ========= ============================
Macro read data to capture register (C1)         about     240 ps derated, from a clock
                                                 970 ps    30 ps early, estimate
Freeze register to core_freeze                   504 ps    register at the west pin
Result register to resP_*                        694 ps    register near the north edge
Request register to mem_reqC_*                   634 ps    register near the east edge
================================================ ========= ============================

5.4 Hold
--------

Hold is checked at the fast corner as well as the slow one, with 10 ps of
uncertainty. Inputs change at the mean clock arrival (minimum delay 0). A path
from a port to a flop therefore needs at least the flop's hold time and 10 ps,
plus however late that flop's clock is against the mean. At a macro input this
is 50 ps and 10 ps, less the 30 ps by which the macro's clock is early, so
about 30 ps of path (estimate). The macro read data leave 218 ps after the
macro's clock, so the capture registers have no hold concern. Hold buffers
are expected on scan paths between neighbouring flops and at the macro
inputs, and must stay under 8% of cell area.

6. Floorplan
============

6.1 Outline
-----------

The outline is a rectangle with an aspect ratio of at most 1.3, sized for 53%
starting utilization. Utilization counts the synthesized standard-cell area
with scan flops and the macro area over the core area. The core is as wide as
the larger of the square root of its area and the width of the macro tier
(section 6.3), and its height follows from its area. A margin of 2.16 um
surrounds the core. The first estimate is derived below. The outline was
then fixed from the synthesis at RTL freeze, with 8,271 um2 of cells (scan
flops included) and 4,213 um2 of macros at 53%. It is given in the last rows. The starting utilization of each
run is recorded in runs/.

==================================== ========================= ======================
Quantity                             Value                     Basis
==================================== ========================= ======================
Standard-cell area                   6,500 um2                 first estimate
Macro area                           4,213 um2                 18 x 234.08 um2
Core area at 53%                     20,213 um2                (6,500 + 4,213) / 0.53
Macro tier width, planned            151.6 um                  section 6.3
Core outline, planned                151.6 x 133.4 um          tier width, aspect 1.14
Die, planned                         156.0 x 137.7 um          2.16 um margin
Core outline, fixed                  153.522 x 153.630 um      synthesis at
                                                               RTL freeze
Die, fixed                           157.842 x 157.950 um      2.16 um margin
==================================== ========================= ======================

6.2 Regions
-----------

Pins follow the data flow. The issue port, descriptor port and freeze output
are on the west edge, the result buses on the north edge, the memory channels
on the east edge, and AXI4-Lite and scan on the south edge. The two banks form
one tier of macros across the core, with port 1's bank nearest the east edge
and port 0's west of it. The regions of the planned outline are listed below,
from north to south.

======================== ======================= =====================================
Region                   Height                  Contents
======================== ======================= =====================================
North region             38.9 um                 Read-out 0 in the west half and
                                                 read-out 1 in the east half, each
                                                 below its half of the north edge
Macro tier               56 um                   Both banks, their logic channels,
                                                 the west logic and an east strip
South region             38.5 um                 Generators, request issue, return
                                                 checks, presence and freeze logic,
                                                 registers, AXI4-Lite
======================== ======================= =====================================

Each read-out gets twice its cell area between its bank and its half of the
north edge. The north region's height is therefore twice the larger
read-out's cell area over half the core width, rounded up to 2.16 um. With
the planned 1,440 um2 for one read-out (estimate) this gives 38.9 um. The
first synthesis replaces that figure with the read-out's own area. Four
stacked macros would have left port 1's read-out too little room, which is
why the tier is two macros high.

6.3 Macro tier
--------------

The macro's pins are all on one 28 um side, on M4, so macros are placed only
in R0, MX, MY or R180, with the pin side facing a logic channel. Each port's
eight data macros form four columns of two macros (56 um high), arranged as
two facing pairs. In a pair the west column is placed MY and the east column
R0, so that their pins face a logic channel between them. Columns that stand
back to back abut. The tag macro stands at the west end of its bank, in the
upper row next to the read-out, with its pins facing west. The read address
arrives there from the presence logic. Cells keep 1.08 um from a macro's sides
and 0.54 um from its ends.

The tier is made up from west to east as follows. A column takes 8.424 um,
the macro's width on the placement site grid.

============================== ============ ==================================
Item                           Width        Note
============================== ============ ==================================
West logic                     10.4 um or   issue and descriptor logic, freeze
                               more         register at the pin
Bank 0                         62.9 um      tag column and two facing pairs
Tag channel of bank 1          5.2 um       tag channel width
Bank 1                         62.9 um      tag column and two facing pairs
East strip                     10.4 um      one pair channel
Tier                           151.6 um
============================== ============ ==================================

A bank is one tag column and two pairs, and a pair is two columns and one
pair channel (27.2 um).

6.4 Channel widths
------------------

The width of a logic channel comes from the nets on its macros' pins. A net
leaves a pair channel at its north or its south end, so the section at
mid-height carries about half of them. Half of the vertical tracks on M3, M5
and M7 are taken to be free for such nets (32.1 per um), the other half going
to cell pins, supply straps and vias. Each channel also holds the two 1.08 um
keep-outs. Tie nets of the write masks are left out.

=================== ================================ ============== ==================
Channel             Nets                             Width          First synthesis
=================== ================================ ============== ==================
Pair channel        4 x 128 data nets and 14 shared  10.4 um        see runs/
                    address and enable nets, 526,
                    half of them at mid-height
Tag channel         about 90, all through one end    5.2 um         see runs/
                    (estimate)
=================== ================================ ============== ==================

The horizontal direction is set by the return bits. Over a macro only M5 to
M7 are free, and M6 is the one horizontal layer among them. A 28 um macro has
437 M6 tracks (pitch 64 nm). The M6 straps take about 15% of them, and the
global router derates the rest by 25%, so about 280 are usable, or 560 over
the tier. No wide bus may depend on them. The rows of the north and south
regions next to the tier carry the return bits on M4 and M6, and each um of
such rows gives about 25 usable horizontal tracks. The horizontal demand is
largest where the return bits enter port 1's bank, as counted below.

============================================ ======== ===================
Nets crossing the east end of bank 1         Count    Rows
============================================ ======== ===================
Port 0 return data                           512      below the tier
Port 1 data for its western pair             256      above the tier
Total                                        768
============================================ ======== ===================

The rows above and below the tier each need about 16 um for these nets. The
return pins face those rows and never the tier, so the M6 tracks over the
macros carry no return bit. Port 1's data reaches its pair channels from
their north ends, and port 0's data reaches bank 0's channels from their
south ends. The request nets (114) leave from request issue in
the south region and reach the east edge without crossing a bank. The result
buses (1,028 nets) run north from the read-out on M5 and M7 and cross no
macro. Channel widths and these margins are checked against the first global
route's congestion map and overflow, and the figures are recorded in runs/.

7. Power
========

7.1 Grid
--------

The block's grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that
carry the supply pins. The macros' supply pins on M4 are joined by M5 straps
over each macro. The chip's M8 and M9 grid feeds the block from above, so the
block draws nothing on M8 or M9 and routes signals on M1 to M7 only. Static
IR drop is evaluated with feed points where the chip's M8 straps cross the
block's M7 straps, at the pitch stated in the integration notes.

7.2 Targets
-----------

The power targets are listed below. Standard-cell power comes from the
workload run on the final netlist with extracted parasitics, and idle power
from the idle run (test=idle) in the same way. Idle power is measured in two
cases. In the first, the core holds desc_data and the data memory holds
mem_retC_tag and mem_retC_data while their valid is low. In the second, these
buses toggle at random while their valid is low.

=================================== ==================================== ===================
Target                              Limit                                Measured
=================================== ==================================== ===================
Idle standard-cell power, clock     at most 15% of the workload's        below
running, no loop active             standard-cell power
Static IR drop, each rail           at most 3% of the supply (21 mV at   sign-off, see runs/
                                    0.70 V, typical corner)
Macro power                         1.2 mW each, 21.6 mW for 18          estimate
                                    (estimate)
=================================== ==================================== ===================

The root gates carry the idle target. The IR-drop figure rests on the macro
power estimate and is an estimate for that reason. It is the block's own drop
from its feed points, and the chip grid above them is the chip's budget.

Release 1.0 meets the idle target with the buses held, and that is the
condition of its idle figure, which its integration notes ask of the chip.
With the buses toggling, release 1.0 misses the target, because the return
data buses reach the write data of the sixteen data macros and both bypass
registers through their input, wire and hold buffers. The increase over the
held case is divided by input bus below. Each figure is the standard-cell
power of the bus's fanout cone up to the first registers and macros, in the
idle run at TT on the final layout of run 17.

================== ========================== ====================
Input bus          Toggling less held         Release 1.1
================== ========================== ====================
mem_ret0_data      2.72 mW                    gated at the pins
mem_ret1_data      1.52 mW                    gated at the pins
mem_ret0_tag       0.22 mW                    not gated
mem_ret1_tag       0.21 mW                    not gated
desc_data          0.11 mW                    not gated
core_cons*_slot    0.00 mW                    not gated
================== ========================== ====================

Release 1.1 meets the target with the buses toggling. Each bit of
mem_retC_data passes through an AND gate with mem_retC_valid next to its east
pin, so an idle channel holds its return data low inside the block. Where
the port's only cell is one of release 1.0's hold cells (704 of the 1,024
bits), the gate stands right after it. On the other 320 bits an input buffer
at the pin comes first, and the gate drives the bit's released wire. The
hold cell or input buffer then still toggles with an idle bus, with the two
short nets around it. A buffer tree from each valid pin drives
the 512 gates of its channel. No flop is added, and the scan chains stay those
of release 1.0.

The tags are not gated. Their worst setup slack at SS on release 1.0 is
+13.6 ps (mem_ret1_tag to the RETURN error cause register) and +13.7 ps
(mem_ret0_tag to a presence clock-gate enable), and an AND2 gate takes at
least 17 ps at SS even in SLVT. They cost 0.43 mW when toggling. The
descriptor data has setup slack to spare (+537 ps at SS), but it costs only
0.11 mW and is not gated either. Together these buses cost 0.54 mW, 1.6% of
the workload's standard-cell power. Release 1.0's cones therefore put release
1.1's idle power with the buses toggling near 1.8 mW, about 5% of the
workload's (estimate, without the gates and trees that the change adds). Run
19 measured 2.10 mW, 6.0%, on release 1.1's final database.

The idle figures are listed below, from checks/idle_power on each release's
final database.

========================== ============================ ============================================================
Idle standard-cell power   Release 1.0 (run 17)         Release 1.1
========================== ============================ ============================================================
Buses held                 1.23 mW, 3.6% of 33.72 mW    1.23 mW, 3.5% of 34.87 mW (run 19)
Buses toggling             6.01 mW, 17.8% of 33.81 mW   2.10 mW, 6.0% of 34.97 mW (run 19)
========================== ============================ ============================================================

8. Test
=======

8.1 Scan
--------

The block has full scan with 16 chains of about equal length, with scan_in and
scan_out on the south edge and scan_en as the shift enable. Every flop is a
scan flop, so no flop has an asynchronous reset. Chains are stitched by
placement and kept within one clock-gate domain where possible, with a lockup
latch where a chain changes gated branch. The first synthesis, scaled to 8
streams, gives about 7,800 flops, so a chain is about 490 flops long
(estimate). The scan run gives the lengths (see runs/). Shift runs at
100 MHz. A scan shift simulation pushes a pattern through every chain.

8.2 Testbench runs
------------------

The self-checking testbench is written from the interface specification and
checks every result against a reference model. Its runs are listed below.

=========================== ===================================================
Run                         Content
=========================== ===================================================
test=workload               Sustained workload sized by the window rule,
                            throughput figures and the activity for power
test=late_returns           Returns later than L, stall counting
test=bypass                 Same-cycle returns and consumes, with freezes from
                            the other port and refills of the same slot
test=formats                Byte offsets, element sizes, sign extension and
                            widening, offsets near the end of the line
test=window_rule            Windows one smaller than the rule, freezes as
                            predicted
test=loop_boundaries        Back-to-back loops, loop ends after present consumes
                            and inside freezing bundles, swapped windows, held
                            loop starts
test=errors                 Descriptor, return, overwrite, early, wrap and void
                            errors
test=registers              AXI4-Lite accesses on core_clk with axil_clk_phase
test=resets                 Each reset alone in mid-traffic, and an access in
                            the first cycle after each reset
test=idle                   Clock running with no loop active, for idle power
test=random_loops           Short random loops over every stream, format and
                            window place
=========================== ===================================================

A four-state simulation (Icarus) checks that no control output is unknown
after reset.

9. Protocol models
==================

9.1 Models
----------

The request and return protocol and the read-out pipeline were model-checked
before their RTL, with two Murphi models run by make model outside CI
(Rumur, four threads, five minutes at most a run). Both are at the smallest
size at which requests collide: one port, 3 slots, 2 streams in two window
layouts, a 1-bit generation, an output register with a skid entry, and at
most 3 iterations a loop. The models are listed below.

================= =========================================== =====================================
Model             Content                                     Checks
================= =========================================== =====================================
Message model     Requests and returns of one port, one       A present slot holds exactly the
                  message or bundle action a step. The data   line that the window rule gives it.
                  memory reorders, delays without bound and   Every consume gets that line. A void
                  duplicates returns. Three loops, core       consume hides no line that is still
                  reset.                                      to come. A genuine return is never
                                                              dropped and a duplicate is never
                                                              written. Requests of a stream leave
                                                              in line order. Every held bundle
                                                              completes and every request returns.
Pipeline model    Presence, requests, freeze and read-out     The same ownership on presence bits,
                  of one port cycle by cycle, with the        macro read data and bypass register
                  stalls and bypass of section 2.3. Two       when C1 advances. No read while C1
                  loops, every input free in each cycle.      holds an entry. core_freeze is high
                                                              exactly while a bundle is held.
                                                              Every queued or accepted request is
                                                              reserved with its generation. The
                                                              freeze ends and C1 drains.
================= =========================================== =====================================

The message model's liveness run leaves out the core reset, because a reset
returns block and memory to the start state. A model with a known fault (the
slot reserved at acceptance, as before the second review) was seen to fail.

9.2 Findings
------------

The models found the faults below. Each rule is now part of the interface
specification, and each counterexample is a directed case of the testbench
run named in the table.

===== ========================================== ======== ============================================== ======================
Case  Failing case                               Severity Rule adopted                                   Covered by
===== ========================================== ======== ============================================== ======================
M1    core_iter acting at bundle completion let  high     core_iter advances the bases and the iteration test=loop_boundaries
      a depth-1 stream request the line of the            count at the end of the cycle in which its
      new iteration only after the consume that           bundle is taken, even if the bundle is held.
      waits for it, so the core froze for good.           core_loop_end still acts at completion (2.1).
M2    A line whose consume was skipped stayed    high     The slot that leaves each armed stream's       test=loop_boundaries
      present after its slot changed owner, and           window at an advance is released. Presence is
      the new owner's consume took it without             cleared, a request still queued or outstanding
      error (a new case of R1).                           on it becomes stale and its return is dropped
                                                          without error, and OVERWRITE is counted if the
                                                          line was present, queued or outstanding (2.4).
M3    A stream that could not request a line     high     At the advance, a stream whose next line is    test=loop_boundaries
      during its iteration requested it later,            the line of the iteration that ends skips it
      and its return filled another stream's              (2.4).
      slot.
M4    A duplicate return that arrived while the  medium   A return to a slot that is queued but not yet  test=errors
      slot's next request was queued matched the          accepted is dropped with RETURN. The data
      reservation and was written as the new              memory returns each accepted request exactly
      line.                                               once (3.2, integration notes).
M5    A consume in the bundle that released its  high     A slot released in the cycle of the lookup     test=errors
      slot saw the stale request as outstanding           counts as not outstanding, so the consume is
      and waited for a return that is dropped.            VOID or EARLY (2.5).
===== ========================================== ======== ============================================== ======================

No fault was found in the reservation of a slot when its request is queued,
in the bypass of R3 or in the loop end at completion of R4. C1 always
advances in the cycle after a read, because a bundle that completes leaves
core_freeze low in the next cycle.

9.3 Decisions
-------------

The writer of the models had to decide the following, and the interface
specification now states each point.

* Set and clear of one presence bit at one edge are ordered return set,
  consume clear, request clear, release clear and loop-start clear, so any
  clear wins over a return's set. A return for a slot released at that edge
  is dropped as stale.
* Whether a stream will request a line (2.5) is decided in the window at the
  lookup iteration, after the bundle's core_iter, with lines skipped at an
  advance counted as requested.
* A consume while no loop is active is void.
* The arbiter is modelled as any grant that wastes no cycle, which includes
  the round-robin order of the RTL.

9.4 What the models leave out
-----------------------------

The message model leaves out port 1 and channel 1, which never meet port 0 on
a slot, descriptors (two fixed layouts), the counters other than which branch
counts an error, cycle timing, a loop start while a loop is active, and more
than 3 slots, 3 iterations or 3 loops. The pipeline model leaves out port 1
except its freeze, duplicate and unexpected returns, the core reset,
descriptors, counters, root clock gates, the read-out stages C2 to C4 with
their formatting, and more than 3 slots or 3 iterations. It also leaves out a
loop start held for a generation still out, which needs three loops. That
case passes in about four minutes and was cut to keep the run within its
limit.

10. Targets measured by the project
===================================

The sign-off command does not measure the targets below. The project's own
checks measure each of them, as listed, and CI runs those that need no routed
layout. Their figures are recorded in runs/.

=================================== ======================================== ==================================
Target                              Limit                                    Check
=================================== ======================================== ==================================
Starting utilization                53%                                      flow/checks/check_floorplan.tcl
Aspect ratio                        at most 1.3                              flow/checks/check_floorplan.tcl,
                                                                             checks/layout
Insertion delay                     350 ps, 420 ps behind the divider        checks/clock_tree
Skew, macro clock pins included     80 ps                                    checks/clock_tree
Hold buffer area                    under 8% of cell area                    checks/hold_buffers
SLVT share                          at most 35% of cells                     checks/slvt_share
Idle standard-cell power            at most 15% of the workload's            checks/idle_power
Consume to result, line present     at most 6 cycles                         checks/latency, and the sign-off
                                                                             goal
Freeze decision                     one cycle, core_freeze from registers    checks/freeze_path, testbench
Scan chains                         every chain shifts a pattern end to end  checks/scan_shift
Four-state reset                    no control output unknown after reset    checks/reset_x
=================================== ======================================== ==================================

The watch items are the slack of the freeze decision and of the return tags,
the hold buffers at the macro inputs and on scan paths at the fast corner, and
the insertion delay against 350 ps.
