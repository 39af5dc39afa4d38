.. ==========================================================================
.. integration.rst
.. Hand-off views and rules for core integration
.. ==========================================================================

===================================
Slothbear-LDB integration notes
===================================

Slothbear-LDB is integrated once in each of the sixteen DSP cores, between the
core's issue logic on the west, the vector register file on the north, the
data memory on the east, and the AXI4-Lite master and scan on the south. It
is a hard block with its own clock tree and grid, fed from the chip's M8 and
M9 grid. The ports and their cycle rules are in the Slothbear-LDB interface
specification, and the port budgets, pin edges and layers in the
specification, sections 3 and 5.1.

The figures of sections 1 to 7 are from run 17's final layout (release
1.0) and its sign-off, unless another run is named. Run 17 rebuilt release 1.0 from a clean checkout and gave the same layout
as run 16, the release run, so the figures are also those of run 16.
scripts/integration_figures.sh prints every figure of these notes from a
build folder, so that they can be brought up to date from any run.
Section 8 gives the figures in which release 1.2, the isolation build of
run 21, differs.

1. Hand-off views
=================

`make handoff` writes the hand-off views from the final database into
build/slothbear_ldb/handoff/. Each mode and corner is written in a session
of its own that loads only that corner's libraries. The views are listed
below.

========== ============================================= ==================================
View       Content                                       File in build/slothbear_ldb/handoff
========== ============================================= ==================================
GDS        Layout with the macros' and cells' own layout slothbear_ldb.gds
LEF        Abstract of section 1.1                       slothbear_ldb.lef
Liberty    Timing model of section 1.3 at SS, TT and     slothbear_ldb_slow_late.lib,
           FF, a late and an early view at each          slothbear_ldb_slow_early.lib,
                                                         slothbear_ldb_typical_late.lib,
                                                         slothbear_ldb_typical_early.lib,
                                                         slothbear_ldb_fast_late.lib,
                                                         slothbear_ldb_fast_early.lib
Netlist    Final Verilog netlist with scan               slothbear_ldb.v
SPEF       Extracted parasitics, the same file at every  slothbear_ldb_slow.spef,
           corner, because ASAP7 has one set of          slothbear_ldb_typical.spef,
           extraction rules                              slothbear_ldb_fast.spef
SDC        Constraints of section 1.2, one file for      func_slow.sdc, func_typical.sdc,
           each mode and corner                          func_fast.sdc, shift_slow.sdc,
                                                         shift_typical.sdc, shift_fast.sdc
========== ============================================= ==================================

1.1 LEF abstract
----------------

The abstract's pins lie on the edges, spans and layers that the floorplan's
pin script gives them (section 2.1). West and east pins are on M4 and M6,
north and south pins on M5 and M7, and core_clk is on M5 at the middle of the
south edge. M1 to M7 are obstructed over the whole block, and so are the
threshold-voltage implant layers. The supply pins are the block's M7 straps.
Nothing is drawn on M8 or M9. The abstract and the GDS are both
157.842 x 157.950 um.

1.2 Constraints
---------------

The SDC files are written by the timer's own SDC writer from the final
layout's session, after the port budgets of section 2.2 have been applied.
They read in any SDC timer without a helper script. Times are in ps and
capacitances in fF, the units of the ASAP7 libraries.

The block's own SDC counts every port budget from its reference register,
the register whose clock arrival is nearest the mean over all registers at
that corner. In the hand-off files that reference is replaced by its
arrival, so that each port delay is a plain number against the clock edge
at the block's core_clk pin. An input delay is the budget plus the arrival,
and an output delay is the budget less it. A -max delay takes the late
arrival and a -min delay the early one, both with the SDC's 5% derates and
with the SDC's BUFx4 driving core_clk. Port delays against axil_clk carry
-source_latency_included, because the arrival already holds axil_clk's
insertion up to the divider's gate. The arrivals of run 17 are listed below.

====== ========== ============ =========== ==========================================
Mode   Clock      Corner       Early, late Reference register
====== ========== ============ =========== ==========================================
func   core_clk   SS           265.8,      u_req.g_channel[0].generation_q[12]
                               303.4 ps
func   axil_clk   SS           273.0,      u_axil.rresp_q[0]
                               312.5 ps
func   core_clk   TT           200.9,      u_ret.g_port[1].bypass_q[196]
                               230.1 ps
func   axil_clk   TT           205.2,      u_axil.rresp_q[0]
                               234.9 ps
func   core_clk   FF           167.2,      u_ret.g_port[1].bypass_q[291]
                               190.7 ps
func   axil_clk   FF           169.2,      u_axil.rresp_q[0]
                               193.7 ps
shift  scan_clk   SS           266.1,      u_presence.armed_mask_q[122]
                               303.3 ps
shift  scan_clk   TT           200.7,      g_stream[7].u_sag.start_q[41]
                               230.4 ps
shift  scan_clk   FF           166.9,      g_stream[3].u_sag.address_q[34]
                               191.1 ps
====== ========== ============ =========== ==========================================

The 440 ps budget of the issue inputs, for example, is a -max input delay of
743.4 ps in func_slow.sdc. The budgets hold as the specification gives them
when the chip clocks its registers next to the block at the block's
reference arrival, that is at its own arrival at the block's core_clk pin
plus the figure above. A chip register that is clocked later than that by
some amount takes that amount from the budget of every input that it drives,
and adds it to the budget of every output that it captures. An earlier one
does the opposite. The file of a corner reproduces sign-off's slack at that
corner, so the files of the other corners must not be used in its place.

1.3 Timing model
----------------

Each Liberty file holds one cell, slothbear_ldb, timed in the functional
mode at one corner with the final layout's parasitics. scan_en is left free
in the model, so that the chip can time its change between shift and
capture against its own scan clock. Every arc counts from the rising edge
of core_clk at the block's pin. The arcs are listed below.

===================== ============================================ ===================
Arc                   Ports                                        Derates
===================== ============================================ ===================
setup_rising,         Each input that reaches a register or macro, 5% on cells and
hold_rising           1,268 in all, scan_en included.              nets, 10% on the
                      s_axil_araddr[1:0] and s_axil_awaddr[1:0]    macros, as in the
                      drive nothing that is timed and have none.   SDC
rising_edge (clock    Each output that a register drives, 1,190    none
to output)            in all, as a table over the load. The
                      always-zero mem_reqC_addr[5:0] have none.
min_clock_tree_path,  core_clk, the shortest and longest clock     none
max_clock_tree_path   insertion in the block
===================== ============================================ ===================

No input reaches an output without a register, so the model has no
combinational arc. The model generator sets the SDC's derates aside, so each
setup and hold value is written again from the derated required time at its
port. The clock-to-output arcs are left without derate, so that the chip's
own derate of cell delays applies to them. The chip must therefore not
derate the model's check arcs (set_timing_derate -cell_check).

axil_clk is generated inside the block, and a model arc can only refer to a
pin of the cell, so the AXI4-Lite ports are timed against core_clk through
the divider's gate, which reaches their registers at the same latency. Their
registers take a new value only at every second core_clk edge, so the chip's
SDC needs a multicycle path of 2 for setup and 1 for hold between its
AXI4-Lite master and the s_axil_* ports, in both directions.

Each corner has a late view and an early view, which differ only in their
clock-to-output tables. The late view holds each output's latest
clock-to-output and the early view its earliest, so the chip times setup
with the late view and hold with the early one (read_liberty -max and -min
in OpenSTA, or its timer's minimum library). The early table is the late
one lowered by the gap between the latest and the earliest clock-to-output
in flat timing, underated and at the SDC's load, and it keeps the late
path's transition. Section 8.2 gives the gaps of release 1.2.

The arcs that end at or start from a staging macro rest on the macro's
typical-only view and are estimates.

1.4 Read-back check
-------------------

checks/handoff_readback reads the LEF and each Liberty model in a wrapper
netlist with the block as its one instance, and compares the model with flat
timing of the final layout on sign-off's parasitics of the same corner. Both
sides take the clock, mode, derates and loads of the hand-off SDC, with
every input at 0 ps against core_clk, and the wrapper is timed late with
the late view and early with the early view. Every port with an arc is
compared: setup and hold at the inputs and the late and early
clock-to-output at the outputs.
The check fails if a difference exceeds 6 ps, if a port has a figure on one
side only, or if an interface has no port compared. It also holds the LEF's
pins to the edges, spans and layers of the pin script, its obstructions to
M1 to M7, its supply pins to M7, and its size to the die and the GDS.

The tolerance is derived from the one approximation of the model. The
setup and hold values come from the same parasitics and constraints as the
flat timing and agree to the printed digits. At an output, the model
evaluates its driver at the chip's load alone, while flat timing drives that
load through the block's output net. The 6 ps limit was set on run 11's
layout, where the largest own capacitance of an output net was 2.0 fF
(desc_ready) and the steepest output driver added 2.8 ps per fF at SS, which
with the 5% late derate gave 5.9 ps. On run 17's layout the largest is
1.66 fF (desc_ready) and the steepest driver adds 2.78 ps per fF at the
SDC's 5 fF load (mem_req1_addr[23]), which gives 4.8 ps.

Section 8.2 gives the check's figures on release 1.2's views.

2. Pins and port budgets
========================

2.1 Pin map
-----------

Pins follow the data flow. The floorplan's pin script gives each group of
ports its edge and its span, and the pin placer spaces the pins at least two
tracks apart on M4 and M6 (west and east) or M5 and M7 (north and south). The
map below is read from the final database of run 17. Positions are measured
from the south-west corner of the die (157.842 x 157.950 um), along the edge
named, and the macro tier spans y = 54.0 to 110.1 um.

===== ====================================== ===== ============== ====================
Edge  Ports                                  Pins  Layers         Position
===== ====================================== ===== ============== ====================
West  core_* issue port, core_freeze,        149   M4             y = 69.3 to 83.5 um
      desc_*
North res0_*                                 514   M5 (299),      x = 2.1 to 78.8 um
                                                   M7 (215)
North res1_*                                 514   M5 (284),      x = 80.1 to 148.1 um
                                                   M7 (230)
East  mem_ret1_data                          512   M4 (312),      y = 112.3 to 142.2 um
                                                   M6 (200)
East  mem_ret0_data                          512   M4 (217),      y = 11.8 to 51.7 um
                                                   M6 (295)
East  mem_ret0_* and mem_ret1_* valid, tag   18    M6             y = 11.9 to 14.1 um
      and ready
East  mem_req0_*, mem_req1_*                 114   M4             y = 2.2 to 51.8 um
South core_clk                               1     M5             x = 79.1 um
South s_axil_*, axil_clk_phase               108   M5 (46),       x = 2.0 to 125.5 um
                                                   M7 (62)
South scan_en, scan_in, scan_out             33    M5 (29),       x = 2.4 to 51.5 um
                                                   M7 (4)
===== ====================================== ===== ============== ====================

No memory pin faces the macro tier, because only M6 runs east to west over
the macros. Port 1's return data enters above the tier, beside its bank and
its read-out, and every other memory pin enters below it, beside the return
checks and request issue. The supply pins are the M7 straps of section 5.

2.2 Port budgets
----------------

Port delays count from the mean clock arrival at the block's registers, which
the SDC takes from the register nearest that mean at each corner. The block's
insertion matches the core's tree (section 3.2), so the core can read these
delays against its own registers. The minimum delay is 0 on every port, so an
input must not change before that mean arrival. Inputs are driven by a
BUFx4_ASAP7_75t_R, and outputs drive 5 fF (core_freeze 10 fF). The budgets of
the functional mode are listed below, with the worst slack of any path that
starts or ends at each group's ports on run 17 (setup at SS, hold at FF).
They were timed in a session that reads the final database, sign-off's SPEF
and the block's SDC as sign-off does, and that gives sign-off's worst slack
exactly (+11.1 ps of setup at SS and +8.3 ps of hold at FF).

================================ ==== ======== ======== =========== =========
Ports                            Dir  Delay    Clock    Setup, SS   Hold, FF
================================ ==== ======== ======== =========== =========
core_rst_n, core_iter,           in   440 ps   core_clk +13.7 ps    +27.7 ps
core_loop_*, core_cons*
desc_valid, desc_data            in   440 ps   core_clk +317.1 ps   +10.8 ps
mem_retC_valid, mem_retC_tag,    in   625 ps   core_clk +13.6 ps    +8.3 ps
mem_retC_data
mem_reqC_ready                   in   625 ps   core_clk +21.0 ps    +30.5 ps
s_axil_* inputs                  in   1,250 ps axil_clk +603.0 ps   +41.9 ps
scan_en, scan_in                 in   440 ps   core_clk +556.4 ps   +15.6 ps
core_freeze                      out  690 ps   core_clk +217.3 ps   +121.6 ps
res0_*, res1_*                   out  500 ps   core_clk +485.1 ps   +36.5 ps
mem_reqC_valid, mem_reqC_addr,   out  560 ps   core_clk +279.8 ps   +77.1 ps
mem_reqC_tag, mem_retC_ready
s_axil_* outputs                 out  1,250 ps axil_clk +1,014.5 ps +51.5 ps
desc_ready, axil_clk_phase,      out  500 ps   core_clk +269.9 ps   +41.3 ps
scan_out
================================ ==== ======== ======== =========== =========

The AXI4-Lite budgets are halves of the 2,500 ps axil_clk period. The worst
hold slack of the issue inputs ends at a data macro's read enable, and that
of the return inputs at a data macro's write data, so both rest on the
macro's typical-only view and are estimates. The worst setup slack of the
issue inputs ends at a presence class register (from core_iter), and that of
the return inputs at an error cause register of the register file (from
mem_ret1_tag[2]). The figures are not read from
sign-off's endpoint table, because it keeps only the worst path of each
endpoint and would miss paths such as desc_valid to the descriptor clock
gate's enable. In the shift mode every input and output has 5,000 ps of the
10 ns scan_clk period, and sign-off on run 17 found a worst slack of
+4,204 ps of setup at SS and +8.0 ps of hold at FF.

3. Clocks and resets
====================

3.1 Clocks
----------

The block takes one clock, core_clk, at the middle of its south edge. Its
clocks are listed below.

========== ======== ============================================ =========
Clock      Mode     Source                                       Period
========== ======== ============================================ =========
core_clk   func     port core_clk                                1.25 ns
axil_clk   func     divider clock gate inside the block          2.5 ns
scan_clk   shift    port core_clk                                10 ns
========== ======== ============================================ =========

axil_clk is not a port. It is core_clk divided by two in the block by a clock
gate whose enable toggles every cycle, and it is defined in the block's SDC as
a clock generated from core_clk with edges 1, 2 and 5. The chip's SDC for the
block needs only core_clk.

The AXI4-Lite master in the core runs on core_clk and uses axil_clk_phase as
its enable. axil_clk_phase is high in each core_clk cycle that ends with an
axil_clk rising edge, so the master launches and samples at exactly the edges
at which the block does (interface specification, section 6.1). The crossing
is synchronous and needs no synchronizer.

3.2 Insertion delay and skew
----------------------------

The block's tree has at most 350 ps insertion to every flop and macro clock
pin (420 ps behind the divider) to match the core's own tree, and at most
80 ps skew. The figures below are the latest rising arrival at each group's
clock pins, propagated with the SDC's derates, on the final database of run 17
with the parasitics that sign-off extracted from it. The SS and FF rows are
those of the project's clock-tree check (checks/clock_tree) on run 17. That
check reads no typical corner, so the TT rows were measured with the same
script in an OpenROAD session of its own (scripts/integration_figures.sh),
on run 17's final database with sign-off's TT SPEF. The same session at SS
gave the check's SS figures exactly. The core_clk rows hold every flop,
latch and macro clock pin on core_clk, and their spread is the block's skew. The macro figures rest on
the macro's typical-only view and are estimates.

============================== ====== ======= ============== ============== ========
Group                          Corner Pins    Insertion, min Insertion, max Skew
============================== ====== ======= ============== ============== ========
All core_clk pins              SS     8,453   276.2 ps       335.1 ps       58.9 ps
All core_clk pins              TT     8,453   207.8 ps       257.1 ps       49.3 ps
All core_clk pins              FF     8,453   168.9 ps       216.3 ps       47.4 ps
Flops on axil_clk              SS     88      310.5 ps       313.7 ps       3.2 ps
Flops on axil_clk              TT     88      233.0 ps       236.4 ps       3.4 ps
Flops on axil_clk              FF     88      191.7 ps       195.4 ps       3.7 ps
Bank 0 macros (rclk, wclk)     SS     18      297.4 ps       303.0 ps       5.6 ps
Bank 0 macros (rclk, wclk)     TT     18      227.5 ps       233.1 ps       5.6 ps
Bank 0 macros (rclk, wclk)     FF     18      189.9 ps       195.3 ps       5.4 ps
Bank 1 macros (rclk, wclk)     SS     18      290.9 ps       294.8 ps       3.9 ps
Bank 1 macros (rclk, wclk)     TT     18      216.9 ps       220.9 ps       4.0 ps
Bank 1 macros (rclk, wclk)     FF     18      176.8 ps       180.8 ps       4.0 ps
============================== ====== ======= ============== ============== ========

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
The macro clock pins are planned about 30 ps ahead of the flops around them.
Against the mean arrival of the capture registers beside each bank, bank 1's
macros lead by 33 ps at SS, 29 ps at TT and 28 ps at FF on run 17. Bank 0's
macros have no lead there. Their mean arrival is 6 ps later than that of
their capture registers at SS and 8 ps later at TT and FF (run 11 had a
lead of 15 ps, 10 ps and 9 ps). Sign-off's timing holds these arrivals, and
its setup and hold at bank 0's macros pass with them.

3.3 Resets
----------

Both resets are synchronous and active low, and either can be asserted
alone. What each one does alone is summarized below from the interface
specification, sections 6.2 and 6.3, which also give the cycle rules.

============== ============================ ================================ ============================
Reset          Resets                       Ports while it is low            After it rises
============== ============================ ================================ ============================
core_rst_n     The whole core_clk domain:   core_freeze high. desc_ready,    The same up to and including
               streams, generators, request mem_retC_ready, mem_reqC_valid   the first cycle with
               and read-out pipelines,      and resP_valid low. axil_clk     core_rst_n high. The first
               presence, outstanding and    stopped with axil_clk_phase low, bundle, descriptor and
               generation bits, bases, the  so no AXI4-Lite transfer         return are taken in the
               register file and the        completes. A write accepted      second cycle, and
               counters                     before it never takes effect.    axil_clk_phase is high in
                                                                             that cycle.
s_axil_aresetn The AXI4-Lite interface      The s_axil_* ready and valid     The ready outputs rise at
               only, at axil_clk edges      outputs low, and a transfer in   the first axil_clk edge
                                            progress is dropped. A write     that samples it high, and
                                            whose address and data were      the first transfer can be
                                            both accepted still takes        accepted at the next edge.
                                            effect, and its response is
                                            lost. Registers, counters and
                                            the loop go on.
============== ============================ ================================ ============================

The chip must meet the following rules.

* s_axil_aresetn must be held low for at least two axil_clk edges after
  core_rst_n rises. axil_clk has no edges while core_rst_n is low, so the
  AXI4-Lite interface can be reset only by the edges after it.
* The data memory's return queues are reset with core_rst_n. The data memory
  must discard every request that it has accepted, and every return that it
  holds, while core_rst_n is low, so that no return of a request accepted
  before a core reset arrives after it. The generation bit restarts at 0, so
  such a return could otherwise be taken as the line of a new request.

4. Data memory
==============

Request channel C carries only the requests of load port C, and the data
memory must return each line on the channel of its request. The rules of the
two channels are listed below (interface specification, section 3).

============== ==============================================================
Item           Rule
============== ==============================================================
Request        mem_reqC_valid, once high, stays high with a stable address
               and tag until the edge at which mem_reqC_ready accepts it.
Address        The line's byte address, with bits 5:0 zero.
Tag            {generation, slot}, with the generation in bit 6 and the
               port's slot in bits 5:0. The return carries it unchanged.
Generation     Inverted at every loop start, and 0 after core_rst_n. A
               return whose generation is no longer current is dropped
               without error, so a loop can start while the previous loop's
               requests are still out.
Returns        In any order and at any latency, but exactly once for each
               accepted request. The tag cannot tell a duplicate from the
               return of a later request to the same slot.
Return ready   mem_retC_ready is low only while the core_clk domain is in
               reset (section 3.3), so a return is taken in every other cycle
               with mem_retC_valid high.
Reset          The return queues are reset with core_rst_n (section 3.3).
Latency        The LATENCY register holds the latency that the compiler
               assumes, from the edge that accepts a request to the cycle in
               which its return is on the pins.
============== ==============================================================

Release 1.0: the data memory should hold mem_retC_tag and mem_retC_data at
their last values while mem_retC_valid is low, and the core should hold
desc_data while desc_valid is low. The block ignores those values, but the
return bits reach every staging macro's write data and both bypass
registers through their input and hold buffers, and random values there
cost 4.8 mW in an idle block (run 17). Release 1.0's idle power figure in
section 5 assumes that the buses are held.

Release 1.2's isolation build asks no such hold. It forces each return
data bit low at its pin while its channel's valid is low (interface
specification, section 3), and meets the idle target with the buses
toggling at random (section 5, run 21). Its port budgets and views are its
own, and section 8 gives the figures in which it differs from release 1.0.
Its worst hold at FF, +2.5 ps beyond the 10 ps uncertainty (+2.4 ps in the
shift mode), is on mem_ret0_data[235], and the return inputs' worst setup
at SS is +8.2 ps (mem_ret0_tag[0]).

5. Power
========

The block's supply pins are its M7 straps. The chip's M8 straps cross them,
and the block is fed where they cross. The block draws nothing on M8 or M9
and routes no signal above M7. The feed is described by the figures below,
read from the final database of run 17 and its sign-off run.

=================================== ================================================
Figure                              Value
=================================== ================================================
Block's M7 straps                   14 VDD and 15 VSS straps of 0.544 um over the
                                    full core height, one pair in each 10.8 um, with
                                    VDD 0.8 um east of VSS
Feed points                         Where the chip's M8 straps cross the M7 straps,
                                    with one VDD and one VSS M8 strap in each
                                    10.8 um (VDD at y = 4.16 um, VSS at
                                    y = 9.56 um, and every 10.8 um above). The
                                    points are 10.8 um apart along each strap.
Feed points in the IR-drop check    210 on the 14 VDD straps and 210 on the 15
                                    VSS straps, 15 on each VDD strap and 14 on
                                    each VSS strap
Static IR drop                      12 mV on VDD (1.72% of 0.70 V) and
                                    11 mV on VSS (1.58%), an estimate, against
                                    the specification's 3% (21 mV)
=================================== ================================================

The block's IR-drop figure is the drop that sign-off reports from those feed
points at the workload's power, at the typical corner. The drop of the chip
grid above the feed points is not in it, and the chip must budget it
separately, because the two drops add. The figure rests on the macro power
below and is an estimate for that reason.

The power of run 17 is listed below. Sign-off computed it on the final netlist
at TT (0.70 V, 25 C) with its extracted parasitics and the activity of the
workload run (test=workload). The idle figures come from the project's idle
power check on the same database, which simulates the workload and the idle
block itself and reads 33.72 mW of standard-cell power at the workload.

=================================== ====================== ===================
Figure                              Value                  Basis
=================================== ====================== ===================
Standard cells at the workload      33.1 mW                sign-off
Macros, own Liberty view            80.4 mW, 4.47 mW each  sign-off, estimate
Macros, added by sign-off           21.6 mW, 1.2 mW each   specification's
                                                           estimate
Block at the workload               135.1 mW, 102.0 mW of  estimate
                                    it in the macros
Idle standard cells, buses held     1.23 mW, 3.6% of       checks/idle_power
                                    33.72 mW
Idle standard cells, buses random   6.01 mW, 17.8% of      checks/idle_power
                                    33.81 mW
=================================== ====================== ===================

Release 1.2's isolation build gives the figures below, from the same
checks on its final database of run 21 and its sign-off run.

=================================== ====================== ===================
Figure                              Value                  Basis
=================================== ====================== ===================
Block at the workload               136.1 mW               estimate
Idle standard cells, buses held     1.23 mW, 3.5% of       checks/idle_power
                                    34.88 mW
Idle standard cells, buses random   2.10 mW, 6.0% of       checks/idle_power
                                    34.98 mW
Static IR drop, VDD                 12 mV (1.72%)          sign-off, estimate
=================================== ====================== ===================

The two macro figures describe different things. The specification takes
1.2 mW for a macro at full load (specification, section 7.2), which is an
estimate, and the block's sign-off limits carry it as the macro power setting
(macro_mw). Sign-off adds that figure to each macro's own power, which it
computes from the macro's typical-only Liberty view at the workload's
activity. Each macro therefore counts 5.67 mW in the 135.1 mW, and the 18
macros 102.0 mW, where the specification's figure alone gives 21.6 mW. The
IR-drop check of run 17 spread the same 135.1 mW over the cells and macros,
with 5.67 mW in each macro. Its 1.72% therefore rests on nearly five times
the specification's macro power.

6. Scan
=======

The block has 16 scan chains, with scan_in, scan_out and scan_en on the south
edge, shifted at 100 MHz on core_clk while scan_en is high. Chain k runs from
scan_in[k] to scan_out[k]. scan_en is also the test enable of every clock
gate, including the divider's, so every flop shifts on the one clock. A
lockup latch stands wherever a chain passes from one gated clock branch to
another, and it adds no shift cycle.

The chains of run 17 are listed below, from the chain list that the flow
wrote for that run. They hold 8,475 scan flops and 30 lockup latches. Every
scan flop (SDFH) inverts from its scan input to QN, so a chain with an odd
number of flops delivers its pattern inverted. The project's scan shift check
shifted a pattern end to end through all 16 chains of run 17's final netlist.

===== ====== ============== ===========
Chain Flops  Lockup latches Pattern out
===== ====== ============== ===========
0     529    1              inverted
1     530    1              as sent
2     530    1              as sent
3     529    1              inverted
4     530    1              as sent
5     530    1              as sent
6     529    1              inverted
7     530    1              as sent
8     530    3              as sent
9     529    1              inverted
10    530    2              as sent
11    530    0              as sent
12    529    3              inverted
13    530    3              as sent
14    530    4              as sent
15    530    6              as sent
===== ====== ============== ===========

7. Timing model
===============

The Liberty models are written from the final database in the functional
mode, a late and an early view at each of SS, TT and FF (section 1). They
leave out the following, which chip-level timing must take from the netlist
with its SPEF and the block's SDC, or from the budgets of section 2.2.

* The shift mode. No model is written from the shift mode's SDC, but
  scan_en carries setup and hold arcs against core_clk.
* mem_reqC_addr[5:0], which are always zero. These pins carry no arcs.
* Power. The models hold no power data.

The arcs from inputs that end at a staging macro (the consume slots at the
read address, the return pins at the write address and data) rest on the
macro's typical-only view, derated by 10% on both sides at every corner, and
are estimates.

8. Release 1.2 figures
======================

Sections 1 to 7 give release 1.0's figures (run 17). Release 1.2 has the
same RTL, floorplan and pins, the shift mode's constraints and the timing
model of section 1.3, and its layout differs from release 1.0's from the
shift-mode round on. Its isolation build, the one to integrate, carries
the return isolation cells of the specification, section 7.2, and its
hand-off views are written from its own final database
(build/slothbear_ldb_isolation/handoff) in the same way. The figures below
are those of that build that differ from release 1.0's, from
scripts/integration_figures.sh on run 21 (runs/21_integration_figures.txt).
Every other figure of sections 1 to 7 is the same: the die, the LEF and
GDS size, the pin map, the model's 1,190 outputs with arcs, the M7 straps
and feed points, and the 16 scan chains with 8,475 scan flops and 30
lockup latches. The model has 1,268 inputs with arcs, scan_en among them.

8.1 Reference arrivals (section 1.2)
------------------------------------

====== ========== ====== =========== ==========================================
Mode   Clock      Corner Early, late Reference register
====== ========== ====== =========== ==========================================
func   core_clk   SS     268.6,      u_ret.g_port[1].bypass_q[108]
                         307.6 ps
func   axil_clk   SS     275.2,      u_axil.rresp_q[0]
                         314.9 ps
func   core_clk   TT     202.8,      u_readout0.capture_line_q[258]
                         232.6 ps
func   axil_clk   TT     206.1,      u_axil.rresp_q[0]
                         235.8 ps
func   core_clk   FF     169.0,      u_req.g_channel[0].accepted_q[38]
                         192.7 ps
func   axil_clk   FF     169.6,      u_axil.write_data_q[31]
                         194.3 ps
shift  scan_clk   SS     269.1,      u_req.g_channel[0].stale_q[12]
                         307.2 ps
shift  scan_clk   TT     203.5,      u_req.g_channel[0].stale_q[52]
                         232.0 ps
shift  scan_clk   FF     168.9,      u_ret.g_port[0].bypass_q[497]
                         192.8 ps
====== ========== ====== =========== ==========================================

The 440 ps budget of the issue inputs is a -max input delay of 747.6 ps in
release 1.2's func_slow.sdc.

8.2 Timing model and read-back (sections 1.3 and 1.4)
-----------------------------------------------------

The early view's clock-to-output is the late view's less the gaps below,
read from the first value of each table of the two views:

====== ======= ============== ============================ =======================
Corner Median  5% to 95%      Next largest                 Largest
====== ======= ============== ============================ =======================
SS     16.3 ps 14.7 to 17.8   36.7 ps (mem_req1_tag[5])    200.1 ps (desc_ready)
TT     11.4 ps 10.0 to 12.5   23.8 ps (mem_req1_tag[1])    144.1 ps (desc_ready)
FF     8.7 ps  7.5 to 9.8     18.5 ps (mem_req0_tag[5])    110.1 ps (desc_ready)
====== ======= ============== ============================ =======================

The early view's clock-to-output is earlier than flat timing's earliest at
every output and corner, by a median of 0.3 ps and by at most 0.97 ps. The largest own capacitance of an
output net is 1.51 fF (desc_ready) and the steepest output driver adds
2.86 ps per fF at SS, which gives 4.5 ps against the read-back check's
6 ps. The read-back check on release 1.2's views gave 0.00 ps of setup and
hold difference at every corner, at most 1.08 ps of late and 0.97 ps of
early clock-to-output difference (mem_req1_addr[12], SS): PASS.

8.3 Port slack (section 2.2)
----------------------------

Timed as in section 2.2, on release 1.2's final database with its sign-off
SPEF; the session gave sign-off's worst slack (+8.2 ps of setup at SS and
+2.5 ps of hold at FF in the functional mode).

================================ ==== ======== ======== =========== =========
Ports                            Dir  Delay    Clock    Setup, SS   Hold, FF
================================ ==== ======== ======== =========== =========
core_rst_n, core_iter,           in   440 ps   core_clk +9.9 ps     +25.7 ps
core_loop_*, core_cons*
desc_valid, desc_data            in   440 ps   core_clk +318.3 ps   +12.4 ps
mem_retC_valid, mem_retC_tag,    in   625 ps   core_clk +8.2 ps     +2.5 ps
mem_retC_data
mem_reqC_ready                   in   625 ps   core_clk +25.5 ps    +32.1 ps
s_axil_* inputs                  in   1,250 ps axil_clk +630.8 ps   +31.4 ps
scan_en, scan_in                 in   440 ps   core_clk +551.9 ps   +14.8 ps
core_freeze                      out  690 ps   core_clk +220.2 ps   +119.8 ps
res0_*, res1_*                   out  500 ps   core_clk +482.4 ps   +36.5 ps
mem_reqC_valid, mem_reqC_addr,   out  560 ps   core_clk +272.6 ps   +76.7 ps
mem_reqC_tag, mem_retC_ready
s_axil_* outputs                 out  1,250 ps axil_clk +1,013.3 ps +50.9 ps
desc_ready, axil_clk_phase,      out  500 ps   core_clk +275.4 ps   +41.0 ps
scan_out
================================ ==== ======== ======== =========== =========

The return inputs' worst setup ends at a presence clock gate's enable, from
mem_ret0_tag[0], and their worst hold at a data macro's write data, from
mem_ret0_data[235] through its input buffer and isolation gate; the hold
figure rests on the macro's typical-only view and is an estimate. The
return data inputs thus keep 2.5 ps at FF beyond the SDC's minimum delay
of 0 and its 10 ps hold uncertainty, so the data memory must not change
them before the mean register arrival, as section 2.2 asks of every
input.

In the shift mode sign-off found +4,200.3 ps of setup at SS and +2.4 ps of
hold at FF, on the same return data path. scan_en is timed there as an
input against scan_clk with the shift mode's budgets (5,000 ps late, 0 ps
early): its 8,506 endpoints, the SE pin of every scan flop and clock gate,
keep +4,374.0 ps of setup at SS and +50.3 ps of hold at FF, and its tree's
worst slew is 136.3 ps on sign-off's SS parasitics.

8.4 Insertion and skew (section 3.2)
------------------------------------

============================== ====== ======= ============== ============== ========
Group                          Corner Pins    Insertion, min Insertion, max Skew
============================== ====== ======= ============== ============== ========
All core_clk pins              SS     8,453   280.5 ps       337.3 ps       56.8 ps
All core_clk pins              TT     8,453   208.2 ps       258.3 ps       50.1 ps
All core_clk pins              FF     8,453   169.0 ps       217.2 ps       48.2 ps
Flops on axil_clk              SS     88      313.1 ps       316.2 ps       3.1 ps
Flops on axil_clk              TT     88      234.0 ps       237.2 ps       3.2 ps
Flops on axil_clk              FF     88      192.4 ps       195.8 ps       3.4 ps
Bank 0 macros (rclk, wclk)     SS     18      302.9 ps       308.4 ps       5.5 ps
Bank 0 macros (rclk, wclk)     TT     18      231.5 ps       237.0 ps       5.5 ps
Bank 0 macros (rclk, wclk)     FF     18      193.3 ps       198.7 ps       5.4 ps
Bank 1 macros (rclk, wclk)     SS     18      291.5 ps       295.8 ps       4.3 ps
Bank 1 macros (rclk, wclk)     TT     18      216.3 ps       220.7 ps       4.4 ps
Bank 1 macros (rclk, wclk)     FF     18      176.0 ps       180.4 ps       4.4 ps
============================== ====== ======= ============== ============== ========

Against the mean arrival of the capture registers beside each bank, bank
1's macros lead by 35 ps at SS, 31 ps at TT and 30 ps at FF, and bank 0's
macros are 7 ps later than their registers at SS and 9 ps later at TT and
FF.

8.5 Power (section 5)
---------------------

Release 1.2's static IR drop is 12 mV on VDD (1.72%) and 11 mV on VSS
(1.58%), an estimate, and its standard cells draw 34.1 mW at the workload
(sign-off); the block draws 136.1 mW, 102.0 mW of it in the macros. An
idle block draws 1.23 mW in its standard cells with the buses held (3.5%
of 34.88 mW at the workload) and 2.10 mW with them toggling at random
(6.0% of 34.98 mW), 0.86 mW more.
