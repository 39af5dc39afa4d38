.. ==========================================================================
.. interface.rst
.. Ports, registers and rules of Slothbear-LDB
.. ==========================================================================

======================================
Slothbear-LDB interface specification
======================================

Slothbear-LDB stages the lines that stream address generators fetch from data
memory for a modulo-scheduled loop, and delivers them to the vector register
file when the core consumes them. This document states what is seen at the
ports and registers, cycle by cycle, fully enough to build a checking model.
Every rule below is binding on the RTL and on the reference model.

All times are in core_clk cycles. "Cycle t" is the clock period that ends with
the rising edge that samples the inputs of cycle t. A registered output that
changes at the end of cycle t is seen in cycle t+1.

1. Ports
========

The ports are listed in the table below, by edge of the block.

=================== ===== ====== ======== ==================================================
Port                Dir   Width  Clock    Function
=================== ===== ====== ======== ==================================================
core_clk            in    1               Core clock, 800 MHz
core_rst_n          in    1      core_clk Synchronous reset of the core_clk domain, low active
core_iter           in    1      core_clk Start of the next iteration
core_loop_start     in    1      core_clk Start of a loop
core_loop_end       in    1      core_clk End of a loop
core_cons0_valid    in    1      core_clk Consume on load port 0
core_cons0_slot     in    6      core_clk Slot offset of that consume from the port 0 base
core_cons1_valid    in    1      core_clk Consume on load port 1
core_cons1_slot     in    6      core_clk Slot offset of that consume from the port 1 base
core_freeze         out   1      core_clk Issue port frozen: the bundle of this cycle is ignored
desc_valid          in    1      core_clk Descriptor valid
desc_data           in    128    core_clk Descriptor (section 4)
desc_ready          out   1      core_clk Descriptor accepted when high with desc_valid
res0_valid          out   1      core_clk Result of port 0 on the bus
res0_err            out   1      core_clk Result of port 0 carries an error
res0_data           out   512    core_clk Result data of port 0
res1_valid          out   1      core_clk Result of port 1 on the bus
res1_err            out   1      core_clk Result of port 1 carries an error
res1_data           out   512    core_clk Result data of port 1
mem_req0_valid      out   1      core_clk Line request on channel 0 (load port 0)
mem_req0_ready      in    1      core_clk Data memory takes the request
mem_req0_addr       out   48     core_clk Byte address of the line, bits 5:0 zero
mem_req0_tag        out   7      core_clk {generation, slot}
mem_req1_*          ...   ...    core_clk Same for channel 1 (load port 1)
mem_ret0_valid      in    1      core_clk Line return on channel 0
mem_ret0_tag        in    7      core_clk Tag of the request being returned
mem_ret0_data       in    512    core_clk Line data, byte b in bits 8b+7:8b
mem_ret0_ready      out   1      core_clk Block takes returns
mem_ret1_*          ...   ...    core_clk Same for channel 1
s_axil_aresetn      in    1      axil_clk Synchronous reset of the AXI4-Lite interface, low active
s_axil_awvalid      in    1      axil_clk Write address valid
s_axil_awready      out   1      axil_clk Write address ready
s_axil_awaddr       in    12     axil_clk Write byte address
s_axil_wvalid       in    1      axil_clk Write data valid
s_axil_wready       out   1      axil_clk Write data ready
s_axil_wdata        in    32     axil_clk Write data
s_axil_wstrb        in    4      axil_clk Write byte strobes
s_axil_bvalid       out   1      axil_clk Write response valid
s_axil_bready       in    1      axil_clk Write response ready
s_axil_bresp        out   2      axil_clk Write response: 00 OKAY, 11 DECERR
s_axil_arvalid      in    1      axil_clk Read address valid
s_axil_arready      out   1      axil_clk Read address ready
s_axil_araddr       in    12     axil_clk Read byte address
s_axil_rvalid       out   1      axil_clk Read data valid
s_axil_rready       in    1      axil_clk Read data ready
s_axil_rdata        out   32     axil_clk Read data
s_axil_rresp        out   2      axil_clk Read response: 00 OKAY, 11 DECERR
axil_clk_phase      out   1      core_clk High in each core_clk cycle that ends with an axil_clk rising edge
scan_en             in    1      scan_clk Scan shift enable, also the test enable of every clock gate
scan_in             in    16     scan_clk Scan chain inputs
scan_out            out   16     scan_clk Scan chain outputs
=================== ===== ====== ======== ==================================================

axil_clk is not a port. It is core_clk divided by two inside the block, and
axil_clk_phase marks its rising edges for a master that runs on core_clk.
scan_clk is core_clk in the scan shift mode. In the RTL the scan outputs are
tied low. The flow replaces the flip-flops with scan flip-flops and stitches
the chains.

2. Loop operation
=================

2.1 Issue bundles
-----------------

The inputs core_iter, core_loop_start, core_loop_end, core_cons0_valid,
core_cons0_slot, core_cons1_valid and core_cons1_slot of one cycle form a
bundle. A bundle is taken in each cycle in which core_freeze is low and
core_rst_n is high. In a cycle with core_freeze high the issue inputs are
ignored, because the block still holds an earlier bundle.

A bundle takes effect in this order:

1. core_loop_start (section 2.3), at the end of the first cycle in which it is
   allowed.
2. core_iter advances both rotating bases by one, modulo 64, and the iteration
   count by one, at the end of the cycle in which the bundle is taken, even if
   the bundle is then held. It releases the slots that leave the windows
   (section 2.4). It is ignored in a bundle that also starts a loop.
3. Each consume looks up its slot, slot = base + offset (modulo 64), using the
   bases after items 1 and 2.
4. The bundle completes when every consume has found its line present (or has
   been completed with an error, section 2.6). core_loop_end takes effect at
   the end of the cycle in which the bundle completes.

A bundle with no consume and no held loop start completes in the cycle it is
taken. If a bundle does not complete in its cycle t, core_freeze is high from
cycle t+1 until the cycle in which it completes, inclusive, and low again in
the cycle after. The freeze decision for cycle t+1 is taken in cycle t.

2.2 Presence and consumes
-------------------------

Each port has 64 slots. While a loop is active, a slot's line is present if its
presence bit is set or if its return is accepted on the return pins in the same
cycle (section 3.2).
Presence bits are set by accepted returns, and cleared when the line is
consumed, when a new request for the slot enters the request registers, when
the slot is released (section 2.4), at loop start and at reset. A clear wins
over a return's set at the same edge.

When a bundle completes in cycle u, each consume of the bundle reads its slot's
line and tag at the end of cycle u. In a held bundle, a consume that has found
its line present stays found and is not looked up again. Its presence bit is
cleared when the bundle completes, and its line is read from the macros at that
edge, also when it was found on the return pins in an earlier cycle of the
hold. The read-out pipeline of each port is lockstep with the core: it advances
at the end of every cycle with core_freeze low and holds at the end of every
cycle with core_freeze high. The result of a consume taken in cycle t (a cycle
with core_freeze low) is on the result bus in the fifth cycle after t that has
core_freeze low. The consume-to-result latency of a present line is therefore 5
cycles, not counting frozen cycles.

resP_valid is high while a result is on the bus. The core takes a result in a
cycle with resP_valid high and core_freeze low. While core_freeze is high the
result bus holds. resP_data and resP_err hold their last value while
resP_valid is low. resP_data and resP_err are undefined after reset until the
first result.

2.3 Loop start and loop end
---------------------------

core_loop_start sets both bases and the iteration count to zero, clears every
presence bit, inverts the generation bit and arms every configured stream. A
stream is configured by a descriptor accepted in an earlier cycle than the one
in which the loop start takes effect.

A loop start is held, with core_freeze high, while any slot of either port is
outstanding (or queued, section 3.1) with the generation that the start would
make current. The hold is decided from the outstanding and queued bits at the
start of each cycle, and the start takes effect at the end of the first cycle
that begins with no such slot. A last blocking return in cycle x therefore
lets the start take effect at the end of cycle x+1.

A return of the current generation in the cycle in which a loop start takes
effect is written and clears its outstanding bit without error. The loop
start's clear of presence wins, so its line is not present in the new loop.

Consumes in a bundle with core_loop_start are looked up after the start, so
they find their lines absent and freeze until the new loop's lines arrive. A
return on the pins in that same cycle does not make a line present for them.
They are classified (section 2.5) from the state after the start, with the
windows of the newly armed streams at iteration 0.

A stream stays armed from loop start until loop end or reset, also after it
has requested all of its lines.

core_loop_end unconfigures every stream and ends the loop. Requests already
queued or outstanding are not cancelled. Their returns are accepted and set
presence as usual. A bundle with both core_loop_start and core_loop_end starts
the loop and then ends it when the bundle completes, which leaves no stream
configured.

2.4 Streams and the window rule
-------------------------------

A stream with window offset O and depth W holds, in iteration i, its lines i to
i+W-1 (line k is consumed in iteration k). Line k of the stream is always in
slot (O + k) modulo 64 of its port. The stream requests line k as soon as all
of the following hold: the stream is armed, k is below its line count, k < i+W,
all of its earlier lines have been requested, and the slot is neither
outstanding nor queued. Lines are requested in order.

The request delay d is 1 cycle: a request that core_iter in cycle c makes
possible is on the channel in cycle c+d+1 = c+2 at the earliest. With
initiation interval II (cycles between successive core_iter bundles) and the
latency register L, a stream never freezes the core when

    (W-1)·II >= L + d + 1

and every return arrives L cycles after its request is accepted, provided the
channel accepts each request in the cycle it is first offered and no other
stream of the port competes in that cycle. With II = 1 and W one smaller than
the smallest depth that meets the rule, the core freezes for one cycle in
every W lines of the stream.

When core_iter takes effect at the end of iteration i, the slot that leaves
each armed stream's window, slot (O + i) modulo 64, is released. Its presence
bit is cleared. A request of the current generation still queued or
outstanding on it becomes stale: its return is dropped and clears the
outstanding bit like a return of an old generation, without a RETURN error.
One OVERWRITE error is counted for each released slot whose line was present,
or queued or outstanding with the current generation and not stale, judged from
the slot's state at the start of the cycle.
A request queued at the same edge as its slot's release is queued stale and
counts no OVERWRITE. A request of an old generation on a released slot is
neither marked stale nor counted. A stale request blocks new requests to its
slot until its return clears it, and it holds back a loop start that would
make its generation current. A consume of the same bundle finds a released slot absent,
also when a return for it is on the pins.

At the same edge, a stream whose next line to request is line i skips that
line, so that no line is requested after its slot has left the window. The
skipped line is not requested and counts no error of its own.

2.5 Assumed latency and classification of freezes
-------------------------------------------------

Each request records the value of a 16-bit cycle counter at the edge where it
is accepted on its channel. A consume that finds its line absent at the first
lookup of its bundle (in a bundle with a held loop start, at the lookup in the
cycle in which the start takes effect) is classified once, from the state at
that lookup, in the following cycle:

================================================================================================== ================================
Slot state at that lookup                                                                          Classification
================================================================================================== ================================
Outstanding with the current generation, age >= L                                                  Late return: STALL_COUNT + 1
Queued with the current generation, not yet accepted                                               Late return: STALL_COUNT + 1
Outstanding with the current generation, age < L                                                   Early consume: error EARLY
Not outstanding or queued with the current generation, an armed stream of the port will request it Early consume: error EARLY
Not outstanding or queued with the current generation, no armed stream of the port will request it Void consume: error VOID, completed (section 2.6)
================================================================================================== ================================

The age is the cycle counter at the lookup minus the recorded value, modulo
2^16, and it is compared with the L of the lookup cycle. The recorded value is
the counter of the cycle that ends with the accepting edge, so a request
accepted at the end of cycle a has age t - a at a lookup in cycle t. A return
in cycle a+L is therefore EARLY for a consume that finds it absent in cycle
a+L-1, and a late return for one that finds it absent in cycle a+L or later.

A stale request counts as neither queued nor outstanding with the current
generation, and so does a request on a slot released in the cycle of the
lookup. A stream will request the line for slot s if s lies in its window at
the lookup iteration, after the bundle's core_iter, and the line for s in that
window is below the line count and not yet requested. A line skipped at an
advance counts as requested.

2.6 Void consumes
-----------------

A void consume completes without a line at the end of the cycle in which it is
classified, and its result has resP_err = 1 and resP_data = 0. It counts one
VOID error. This keeps an error of the schedule or of a rejected descriptor
from freezing the core until reset.

A consume while no loop is active, after a loop end or after reset before the
first loop start, finds its line absent whatever its slot holds, and is void,
because no stream will request it. It freezes the core for one cycle and gives
resP_err = 1, resP_data = 0 and one VOID error.

2.7 Descriptors
---------------

A descriptor is accepted at the end of a cycle with desc_valid and desc_ready
both high. desc_valid may fall before its descriptor is accepted. desc_ready is
low in the cycle after each accepted descriptor, in every cycle with
core_freeze high, and while the core_clk domain is in reset (section 6), and
high in every other cycle. A descriptor accepted in cycle t is checked in cycle
t+1 and, if it passes, configures its stream at the end of cycle t+1. desc_data
is ignored while desc_valid is low and need not be held (section 3.2).

A descriptor accepted in the same cycle as a bundle with core_loop_end, or
before that bundle completes, belongs to the ending loop and is unconfigured
with it. A descriptor accepted in the cycle in which that bundle completes, or
in the cycle before, is checked as usual, and one that fails counts DESC, but
it never configures a stream. Descriptors for the next loop are presented from
the cycle after the loop end's bundle completes.

3. Requests and returns
=======================

3.1 Requests
------------

Each channel has an output register with a skid entry behind it. A request is
queued when it enters these registers. At that moment its slot becomes
reserved as outstanding with the current generation and the slot's presence bit
is cleared. If the presence bit was set, the line in the slot was never
consumed and one OVERWRITE error is counted. The request is accepted at the end
of a cycle with mem_reqC_valid and mem_reqC_ready both high, and the tag entry
(stream, iteration, byte offset, format, address error, cycle counter) is
written then. mem_reqC_valid, once high, stays high with stable address and tag
until the request is accepted. mem_reqC_addr and mem_reqC_tag hold their last
value while mem_reqC_valid is low.

The request address is the line's byte address with bits 5:0 cleared, and the
tag is {generation, slot}. A request and a consume that complete at the same
edge on one slot: the consume takes the line that was present, and the request
counts one OVERWRITE error.

The arbiter of each channel grants the requesting streams of its port in
round-robin order. After a core reset the lowest-numbered stream of the port
has priority. After a grant to stream j the search starts at stream j+1,
modulo N_STREAMS. The pointer is not reset at loop start.

In cycle x a stream is eligible from the state at the start of x: the
iteration count, its next line, and the outstanding and queued bits of that
line's slot. The arbiter grants in cycle x only when the skid entry is empty
at the start of x. The granted request enters the output register at the end
of x, or the skid entry if the output register holds a request that is not
accepted in x, and it is on the channel from the cycle after it enters the
output register. A return in cycle x frees its slot for a request from cycle
x+1. With mem_reqC_ready always high this gives d = 1 and one request per
cycle on each channel.

3.2 Returns
-----------

mem_retC_ready is high except while the core_clk domain is in reset. A return
is taken at the end of a cycle with mem_retC_valid high. The outcome of a
return with tag {g, s} is given in the table below.

==================================================================== ==============================================
Condition                                                            Outcome
==================================================================== ==============================================
Slot s outstanding with g, g is current, the request is not stale    Line written, presence set, outstanding cleared
Slot s outstanding with g, g is not current or the request is stale  Dropped, outstanding cleared
Any other: not outstanding, only queued, other generation, duplicate Dropped, error RETURN, nothing else changes
==================================================================== ==============================================

A return for a slot released at the same edge is dropped as stale. A second
return to one slot therefore counts an error, provided that it arrives before
the slot's next request is accepted. A duplicate that arrives after a later
request with the same tag has been accepted cannot be told from that request's
return, so the data memory must return each accepted request exactly once. Each
channel writes only its own port's slots, so the two channels never meet on one
slot.

A return and a consume of one slot in one cycle: the line is present, and the
consume's result is the returned data (taken from the bypass register). This
does not hold when the consume's own bundle releases the slot (section 2.4).

mem_retC_tag and mem_retC_data are ignored while mem_retC_valid is low, and
desc_data is ignored while desc_valid is low. The data memory and the core
need not hold them, and they may change in any cycle. What each of these
inputs reaches inside the block while it is ignored is listed below.

=============== ================== ============================================================
Input           Ignored while      Inside the block
=============== ================== ============================================================
mem_retC_data   mem_retC_valid low Forced low at the pins in release 1.1, so that no staging
                                   macro or bypass register input changes. Each bit's gate
                                   stands after the hold cell that release 1.0 placed first
                                   on the bit (704 bits) or after an input buffer at its pin
                                   (320 bits). Passed on unchanged in release 1.0.
mem_retC_tag    mem_retC_valid low Not gated. Reaches the return checks and the write address
                                   of the port's staging macros, which act only on a taken
                                   return.
desc_data       desc_valid low     Not gated. Reaches the input of the descriptor register,
                                   which loads only an accepted descriptor.
=============== ================== ============================================================

Results, registers and counters are the same whether these inputs are held or
change. Only the idle power differs (Slothbear-LDB specification, section
7.2).

4. Descriptor format
====================

The fields of desc_data are listed in the table below.

========= ============ ========================================================
Bits      Field        Meaning
========= ============ ========================================================
47:0      start        Byte address of line 0's first element
79:48     stride       Signed byte distance from one line's element to the next
95:80     count        Number of lines, 1 to 65535
101:96    offset       Window offset O in the port's rotating frame
107:102   depth_m1     Window depth W minus one (W = 1 to 64)
109:108   size         Element size: 0 8-bit, 1 16-bit, 2 32-bit, 3 64-bit
110       signed       Sign-extend when widening
112:111   widen        0 none, 1 to twice the size, 2 to four times, 3 reserved
113       port         Load port
117:114   stream       Stream number
127:118   reserved     Must be zero
========= ============ ========================================================

Line k's element address is A(k) = start + k·stride, computed modulo 2^48. Its
request address is A(k) with bits 5:0 cleared, and its byte offset is
A(k)[5:0]. If computing A(k) from A(k-1) crosses the top or bottom of the
48-bit space, the line's tag carries an address error. Its result has
resP_err = 1, and its request counts one WRAP error when it is queued.

A descriptor fails the check, counts one DESC error and configures nothing if
any of these holds: stream >= N_STREAMS, the stream is already configured,
count = 0, O + W > 64, widen = 3, the widened element is wider than 64 bits
(size + widen > 3), any reserved bit is set, or its window overlaps the window
of a configured stream of the same port. A stream that was already configured
keeps its configuration.

5. Read-out formatting
======================

Let line byte b be bits 8b+7:8b of the line, and off the tag's byte offset. The
rotation gives R[j] = line[(j + off) mod 64] for j = 0 to 63, so that bytes past
the end of the line wrap to its start. A consume never reads two lines.

With widen = 0 the result is R. Otherwise, with element size E bytes and factor
F = 2 or 4, element e (e = 0 to 64/(E·F) - 1) is taken from R bytes e·E to
e·E+E-1 and placed in result bytes e·E·F to e·E·F+E·F-1, sign-extended if
signed is 1 and zero-extended otherwise.

resP_err is 1 for a line with an address error and for a void consume. A line
with an address error is formatted as usual, whereas a void consume gives
resP_data = 0.

6. Clocks and resets
====================

6.1 AXI4-Lite clock
-------------------

axil_clk is core_clk passed by a clock gate whose enable toggles every cycle.
axil_clk_phase is a registered copy of that enable: it is high in each core_clk
cycle that ends with an axil_clk rising edge. A master on core_clk launches and
samples the AXI4-Lite signals at the edges that end cycles with axil_clk_phase
high. From the edge that samples core_rst_n low until core_rst_n rises, the
divider stops, axil_clk has no edges and axil_clk_phase is low. In the first
cycle after core_rst_n rises, axil_clk_phase is low, and it is high in the
cycle after.

6.2 core_rst_n
--------------

core_rst_n is sampled at core_clk edges. An edge that samples it low resets
the whole core_clk domain: streams, generators, request and read-out pipelines,
presence, outstanding and generation bits, bases, iteration count, the register
file (to the reset values of section 7) and the counters. Registers behind a
root clock gate that was closed are reset from the second such edge
(Slothbear-LDB specification, section 4.2). In every cycle that
follows such an edge, up to and including the first cycle with core_rst_n high,
core_freeze is high, desc_ready and both mem_retC_ready are low, and
mem_reqC_valid and resP_valid are low. The first bundle, descriptor and return
are taken in the second cycle after core_rst_n rises. The AXI4-Lite interface
sees no axil_clk edge during the reset, so no transfer completes. The
s_axil_* outputs keep their values during a core reset. A write whose address
and data were both accepted at or before the edge that samples core_rst_n low
never takes effect.

Requests that were accepted before a core reset are lost to the block. The
data memory must discard every request it has accepted, and its return
queues, when core_rst_n is low, so that no return from before a reset arrives
after it. The generation bit restarts at 0, so an earlier return could
otherwise match a new request.

6.3 s_axil_aresetn
------------------

s_axil_aresetn resets only the AXI4-Lite interface, at axil_clk edges. From the
first axil_clk edge that samples it low, the ready outputs and the valid
outputs are low, and a transfer in progress is dropped. A write whose address
and data were both accepted before this reset alone takes effect, and its
response is lost. Registers, counters and the loop are not affected. The ready
outputs rise at the first axil_clk edge that samples s_axil_aresetn high, so
the first transfer can be accepted at the edge after it. s_axil_aresetn must be
held low for at least two axil_clk edges after core_rst_n rises.

7. Registers
============

The registers are listed in the table below. They are 32 bits wide at word
addresses, and address bits 1:0 are ignored. Writes honour s_axil_wstrb. An
address not in the table gives DECERR, reads as zero and writes nothing. A
write to ID, STATUS or STREAMS answers OKAY and changes nothing. Bits of CTRL
above bit 1 and of LATENCY above bit 7 read as zero and ignore writes.

======= ============== ====== =========== ==========================================
Address Name           Access Reset       Content
======= ============== ====== =========== ==========================================
0x000   ID             RO     0x4C444201  Block identifier and version
0x004   CTRL           RW     0x00000003  Bit 0 COUNT_EN: counters count. Bit 1 GATE_EN: root clock gates may close
0x008   LATENCY        RW     0x00000014  Bits 7:0: assumed memory latency L in cycles
0x00C   STATUS         RO     0x00000000  Bit 0 loop active, bit 1 generation, bit 2 core_freeze, bit 3 port 0 has slots outstanding or queued, bit 4 the same for port 1
0x010   ERROR_COUNT    RW     0           Errors counted (section 7.1)
0x014   STALL_COUNT    RW     0           Absent consumes classified as late returns
0x018   FREEZE_CYCLES  RW     0           Cycles with core_freeze high, except in reset and the first cycle after it
0x01C   ERROR_CAUSE    W1C    0           Sticky bit for each error kind seen
0x020   STREAMS        RO     0           Bits 15:0 configured streams, bits 31:16 armed streams
======= ============== ====== =========== ==========================================

7.1 Counters and error causes
-----------------------------

The counters are 32 bits and saturate at 0xFFFFFFFF. ERROR_COUNT adds the
number of error events of each cycle. The events, with their ERROR_CAUSE bits,
are: bit 0 DESC (a rejected descriptor), bit 1 RETURN (a dropped unexpected
return, per channel), bit 2 OVERWRITE (one for each slot whose line is lost,
at a request, section 3.1, or at a release, section 2.4), bit 3 EARLY (per
port), bit 4 WRAP (per channel), bit 5 VOID (per port). An event counts if
CTRL.COUNT_EN is 1 in the cycle at whose end its counter changes.
ERROR_CAUSE bits are set regardless.

A register write takes effect at the axil_clk edge that ends the cycle after
its address and data have both been accepted, and BVALID rises at that edge. If
a hardware update of a counter falls in the same core_clk cycle as the write
takes effect, the written value is kept and the update is lost. A write of 1 to
an ERROR_CAUSE bit in the same cycle as a new event of that kind leaves the bit
set.

A read returns the value that the register holds in the cycle that ends with
the axil_clk edge at which RVALID rises.
The order of a read and a write of one register that are in progress together
is free: the read returns either the old or the new value.

7.2 AXI4-Lite handshakes
------------------------

The slave takes one write and one read at a time. The write address and the
write data can arrive in either order or together. Apart from their rise after
a reset (section 6.3), the cycles in which the ready signals are high are not
specified, and a master must not depend on them. bvalid and rvalid, once high,
stay high with stable bresp, rdata and rresp until taken. rdata holds its last
value while rvalid is low.

8. Places where requests meet
=============================

The outcomes where two actions meet on one slot or resource are collected
below for reference.

===================================================== ========================================================
Case                                                  Outcome
===================================================== ========================================================
Return and consume of one slot in one cycle           Line present, result from the bypass register
Request queued and consume of one slot at one edge    Consume takes the present line, OVERWRITE counted
Two returns to one slot                               First written, second dropped with RETURN
Return to a slot queued but not yet accepted          Dropped with RETURN, nothing else changes
Return to a released slot (stale request)             Dropped, outstanding cleared, no error
Set and clear of one presence bit at one edge         The clear wins
Consume of a slot that its own bundle releases        Absent, also with its return on the pins
core_iter in a bundle that is held                    Bases and iteration count advance when the bundle is taken
Consume while no loop is active                       Void, one frozen cycle
Return of an old generation                           Dropped, outstanding cleared, no error
Return of the current generation at loop start        Written, outstanding cleared, no error, not present in the new loop
Loop start with requests of the other generation out  Start held with core_freeze high until they return
Loop start with requests of the current generation    Start proceeds, their returns become old and are dropped
Descriptor for a configured stream                    Rejected with DESC, configuration kept
Descriptor with or after a held loop end              Belongs to the ending loop, unconfigured with it
AXI4-Lite write and hardware update of one counter    Written value kept
core_rst_n alone in mid-traffic                       Section 6.2
s_axil_aresetn alone in mid-traffic                   Section 6.3
First access after each reset                         Sections 6.2 and 6.3
===================================================== ========================================================
