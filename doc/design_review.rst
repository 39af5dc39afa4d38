.. ==========================================================================
.. design_review.rst
.. Faults found in the plan and their cover
.. ==========================================================================

============================
Slothbear-LDB design review
============================

The plan was reviewed against the requirements before design work. Each fault
was shown with a concrete failing case, and the plan was fixed before the RTL
was written. Section references are to the Slothbear-LDB interface
specification unless the specification is named.

1. First review
===============

The faults of the first review are listed below with their severity, the fix
or the reason for none, and the test or run that covers each one.

===== ============================================ ======== ============================================ ==========================
Case  Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ==========================
R1    Presence left set by one loop, or kept by a  high     Presence is cleared when the line is         test=loop_boundaries,
      slot that changed owner while its new                 consumed, when a new request for the slot    the pipeline model
      request waited for ready, let a consume               is queued (OVERWRITE if it was never
      take the previous owner's line without                consumed) and at loop start (2.2, 3.1).
      freezing.
R2    A duplicated return used up another slot's   high     Outstanding bit and generation for each      test=errors,
      count, so that slot's consume froze for               slot, tag bit 6 as the generation, no        test=resets,
      good. A return from before a core reset               request to an outstanding slot,              the message model
      matched a new request to the same slot.               mem_retC_ready low in reset, and the data
                                                            memory resets its queues with core_rst_n
                                                            (3.2, 6.2).
R3    A consume held by a freeze from the other    high     The macros read at the end of C0, a return   test=bypass,
      port took a refilled line of its slot from            is written from the pins in its own cycle,   the pipeline model
      the bypass, line i+64 for line i.                     the bypass register is selected only for a
                                                            consume that meets its own return there,
                                                            and the macro model holds its read
                                                            data (specification, section 2.3).
R4    A loop end closed the read-out root gate     high     The inputs of a bundle act together, so a    test=loop_boundaries
      under a result still in flight, and a loop            loop end takes effect when its bundle
      end in a freezing bundle left that bundle's           completes (2.1). A root gate stays on while
      line absent for good.                                 a stage is valid or a slot is outstanding.
R5    A stream at 0x1004 with stride 64 expected   medium   The rotation wraps within the line, and a    test=formats
      bytes 0x1040 to 0x1043 in result bytes 60             consume never reads two lines (5).
      to 63, but rotation within one line gives
      0x1000 to 0x1003.
R6    With II = 1, L = 16 and W = 16 every line    medium   The rule is (W-1)·II >= L + d + 1 with       test=workload,
      froze and throughput fell to about 83%,               d = 1, and the latency register and the      test=window_rule
      because the window rule left out the                  line age use one reference (2.4, 2.5).
      block's request delay and the return cycle.
R7    A master that took axil_clk_phase as high    high     axil_clk_phase is high in each core_clk      test=registers,
      in the cycle beginning with an axil_clk               cycle that ends with an axil_clk rising      test=resets
      edge sampled ARREADY a cycle late, and both           edge, a replica of the divider gate's
      sides waited forever.                                 enable (6.1).
R8    Root gates closed during core_rst_n, so      high     Every gate's enable is forced on in reset.   four-state reset
      request, read-out and return flops stayed             A root gate's enable register is set by the  simulation, sign-off
      unknown after reset. A stopped divider kept           first edge that samples core_rst_n low, so   gate-level simulation
      an AXI4-Lite reset during a core reset from           a closed root gate passes edges from the     from all ones,
      acting.                                               second, and a one-cycle reset leaves the     test=resets
                                                            registers behind it as they were
                                                            (specification, section 4.2). Root gates
                                                            stay on while a descriptor is loaded, a
                                                            stage is valid or a slot is outstanding,
                                                            the divider stops with the phase low from
                                                            the edge that samples core_rst_n low until
                                                            it rises, and the register file is on
                                                            core_clk (6).
R9    Two loops that swap their windows failed     medium   Descriptors belong to one loop, a loop end   test=loop_boundaries
      the window check in either order of                   unconfigures every stream, and the check
      descriptor writes.                                    compares only streams configured since (4).
R10   The chip grid drops 1.3 to 2.7% above the    reported Not adopted. The 3% target is the block's    sign-off IR drop with
      block, and this was said to add to the       high     own, from its feed points where the chip's   those feed points,
      block's 3%.                                           M8 straps cross its M7 straps. The chip      integration notes
                                                            grid above them is the chip's budget.
R11   Over a 28 um macro only M6 runs              medium   Columns at most two macros high, in facing   the first global route
      horizontally, about 280 usable tracks,                pairs around logic channels, with the rows   (congestion map and
      against about 290 return, address and tag             above and below the tier sized to carry      overflow, runs/)
      nets for each row of port 1's bank.                   the return bits (specification, section
                                                            6.4).
R12   Four stacked macros took 112 um of a         medium   Each read-out gets about twice its cell      the first global
      140 um core and left port 1's read-out                area between its bank and the north edge,    placement (density map
      1,885 um2 for 1,250 to 1,440 um2 of cells.            and the outline is set from the first        of the read-out
                                                            synthesis within aspect ratio 1.3.           regions, runs/)
===== ============================================ ======== ============================================ ==========================

The protocol models later found five more faults, one of them a new case of
R1. They are listed with their rules in the specification, section 9.2.

Three items were computed close to their limits but not shown to fail. They
are listed below with the figures measured on the final layout of run 17,
with the parasitics that sign-off extracted from it.

================== ============== =================== ======================= =======================
Item               Plan           Limit               Run 17                  Measured by
================== ============== =================== ======================= =======================
Freeze decision    near 0 ps      0 ps, setup at SS   +20.8 ps                sign-off, func SS
slack                                                                         endpoint slacks
Hold buffers at    5.5 to 8% of   under 8% of cell    2.82%, the ECO rounds'  checks/hold_buffers,
the macro inputs   cell area      area                delay cells included    final database
and on scan paths
Clock insertion    300 to 340 ps  350 ps (420 ps      335 ps (314 ps behind   checks/clock_tree
                                  behind the divider) the divider), skew
                                                      59 ps against 80 ps
================== ============== =================== ======================= =======================

The freeze decision's slack was read from sign-off's endpoint slacks of the
func mode at SS, not measured again. Its worst path runs from
core_loop_start to the held-bundle flag (u_presence.hold_valid_q). The same
run gives +21.2 ps at the copy at the west pin (u_presence.freeze_q),
+21.3 ps at the freeze replica beside read-out 0's root gate
(advance_ro0_q) and +21.5 ps at that of read-out 1. The block's worst setup
path (+11.1 ps) runs from the descriptor register to a presence class
register, which is not part of the freeze decision. The hold-buffer check
counts the repair buffers and the ECO rounds' delay cells at short pins
together (hold* and hold_pin_* instances), 3,086 cells and 266.4 um2 of the
9,453.7 um2 of standard cells.

2. Second review
================

A second review of the fixed plan found the cases below. Each was fixed in
the interface specification before the RTL was written.

===== ============================================ ======== ============================================ ==========================
Case  Failing case                                 Severity Fix and outcome                              Covered by
===== ============================================ ======== ============================================ ==========================
S1    A request still waiting for ready at loop    high     Fixed. The slot and its generation are       test=loop_boundaries,
      start kept its slot unreserved, so the                reserved when the request is queued, and     the pipeline model
      start could reuse the generation while                both the generator and the loop-start check
      {1,5} waited in the output register. The              use that reservation (3.1, 2.3). The
      core could then hang or take the old                  latency stamp is still taken at acceptance.
      loop's line.
S2    A descriptor accepted during a freeze with   high     Fixed. desc_ready is low while core_freeze   test=loop_boundaries
      a loop end pending was unconfigured with              is high, and descriptors for the next loop
      the ending loop and lost.                             are presented from the cycle after the loop
                                                            end completes (2.7).
S3    After core_rst_n in mid-traffic, a return    high     Fixed by an integration rule, because the    test=resets,
      of a request accepted before the reset                block cannot tell such a return from a new   integration notes
      could be accepted as new data.                        one. The data memory must discard every
                                                            request it has accepted, and its return
                                                            queues, on core_rst_n (6.2).
S4    A consume that no stream will fill froze     high     Fixed. Such a consume is classified as       test=errors
      the core until reset.                                 void and completes with resP_err set and a
                                                            VOID error (2.5, 2.6).
===== ============================================ ======== ============================================ ==========================

3. Return isolation ECO
=======================

Release 1.1 forces each return data bit low at its east pin while its
channel's mem_retC_valid is low, with one AND gate per bit and a buffer tree
from each valid pin (specification, section 7.2). The change was reviewed
against the requirements in the same way as the plan, from the
specification, the interface specification, the integration notes and the
RTL patch. Its figures come from release 1.0's routed layout of run 17 with
the parasitics that sign-off extracted from it, and from the SS library
tables. The faults found are listed below with their severity, the fix or
the reason for none, and the check or run that must cover each one. Rows I1
to I4 were written before the ECO was routed, rows I5 to I7 come from its
routed layouts (runs/19), rows I8 and I9 from the paths of its final
layout (runs/20), and row I10 from the sign-off of its build on run 21's
layout (runs/21).

===== ============================================ ======== ============================================ ==========================
Case  Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ==========================
I1    mem_ret1_valid is at y = 11.9 um on the east medium   The root buffer of each tree is placed       sign-off timing, func at
      edge, and channel 1's data pins, beside               beside its valid pin and that pin's input    SS, paths from
      which its gates stand, at y = 112.3 to                buffer, so that the port net gains only one  mem_ret0_valid and
      142.2 um. A trunk hung on the pin itself              buffer input (about 1.4 ps at SS). Channel   mem_ret1_valid
      adds about 100 um of wire to a port that the          1's trunk runs north from that buffer
      SDC drives with a BUFx4_ASAP7_75t_R. With             through the east strip. The ECO script of
      the 13.7 ohm and 0.234 fF per um extracted            run 18 places a BUFx12f root there.
      on channel 0's longest port net, the pin's
      input buffer (input11072) switches about
      47 ps later at SS, against +38.9 ps of setup
      from that pin to the RETURN error cause
      register. Channel 0's gates lie within 39 um
      of its pin, where the same trunk costs about
      23 ps against +35.4 ps.
I2    A data bit that the ECO leaves ungated       low      The ECO script checks that it inserted 1,024 the probe bench of the
      changes no result, so the testbench passes.           gates, one on each data port, each fed by    ECO, sign-off equivalence
      Sign-off's mutant check replaces a mutant             its own channel's valid. The probe bench of  against the patched RTL
      that removes the gating without counting it,          the ECO checks that every gate output is low
      because it changes only a macro's pins while          in each cycle with valid low and equals its
      idle. One such bit moves the idle figure by           pin otherwise.
      about 4 uW (4.24 mW over 1,024 bits), far
      inside the 15% target.
I3    The patch leaves the tags ungated because    low      The decision stands for those endpoints,     sign-off timing, func at
      they feed the freeze decision. Their                  because an AND2 takes at least 17 ps at SS   SS, mem_retC_tag endpoints
      tightest paths at SS end elsewhere, at the            even in SLVT. The patch's comment must name
      RETURN error cause register (+13.6 ps from            them, as the specification does (section
      mem_ret1_tag) and at a presence clock-gate            7.2).
      enable (+13.7 ps from mem_ret0_tag), while
      the freeze decision's worst slack is
      +20.8 ps.
I4    The integration notes (section 4) still ask  low      The notes give the hold as the condition of  checks/idle_power on the
      the data memory and the core to hold the              release 1.0, and carry release 1.1's idle    ECO's final database, held
      tags, the return data and the descriptor              figures from the ECO's run with the buses    and toggling cases
      data while their valid is low, and tie the            toggling.
      idle figure to that. For release 1.1 the
      interface specification (section 3.2) asks
      no hold.
I5    Release 1.0 put a hold cell (HB4xp67) first  high     The gate goes after the hold cell where the  the ECO's global route,
      on 704 data bits, against the east edge. A            port drives one hold cell (704 bits), so     which stops on overflow;
      gate ahead of it stands west of it, and the           that an idle bit switches that cell and two  sign-off timing, func at
      bit's wires run east and back: the global             short nets. The tree's buffers are SLVT, and SS and FF, paths from
      route overflowed 164 times in the pin bands           channel 1's 117 um trunk gets two BUFx12f    mem_retC_valid and
      (run 19). Each enable path also passed the            repeaters. The gates keep the synthesized    mem_retC_data;
      data's hold cells after the gate, and                 LVT; a gate on a path within 3 ps of failing checks/idle_power,
      channel 1's worst, through two HB4xp67 (244           hold at FF takes RVT (two gates in run 19,   toggling case
      ps at SS), had -48.5 ps of setup at SS after          on bits whose gate drives a long wire).
      routing.
I6    Routing again the other nets of every cell   medium   Only the changed nets and the nets of cells  sign-off timing, func at
      on a changed net and of its neighbours                within 1 um of an added cell lose their      SS, every path; sign-off
      (release 1.0's rule) reached 8,250 nets, as           wires, and of those a net whose driver had   frozen, nets_rerouted
      far as the wire repeaters of the long data            less than 30 ps of setup slack at SS in
      bits. Their new routes came back longer: the          release 1.0 keeps its wire (11 nets; 4,156
      net of _097356_ grew from 9.1 to 18.5 fF,             routed again in run 19). Cells on paths
      and the path from core_iter lost 50 ps of             within 5 ps of failing setup take SLVT.
      setup at SS (+13.7 to -36.7 ps).
I7    On the 320 bits whose port drives no hold    high     Each such bit gets a BUFx2 input buffer at   sign-off electrical,
      cell, the gate stood at the pin and drove             its pin and an AND2x4 gate beside it (320    port_buffers and slew at
      the port's released wire. Sign-off failed             buffers). A neighbour's net whose driver had SS
      port_buffers (an input port meeting logic             over 200 ps of transition at SS in release
      with no buffer), and the AND2x2 left 324 ps           1.0 keeps its wire.
      of transition at SS at the end of
      mem_ret0_data[209]'s wire, against 320 ps
      (run 19). A neighbour's long net routed
      again, mem_addr[75], went from 216 to 326 ps
      at its driver.
I8    The ECO's new return data nets run beside    low      None in release 1.1: every limit is met. A   sign-off timing, func at
      release 1.0's unchanged wires. Sign-off's             later ECO on this layout should keep new     SS, mem_retC_tag
      extraction of layout E gives the core_clk             wires off the tracks beside the core_clk     endpoints; clock insertion
      port's wire 1.7 fF more (2.7 fF of coupling           port's wire and beside the tag nets, for     (checks/clock_tree)
      to isolation_mem_ret0_data_378 alone), and            example by routing them with a spacing rule,
      the net of mem_ret0_tag[2]'s wire repeater            since the clock_tree freeze keeps the wire
      1.7 fF more (1.5 fF to net1861, routed                but not its neighbours.
      again). The clock arrivals rose by up to 5
      ps, the port budgets' reference register by
      4.3 ps at SS, and the tag's path to a
      presence clock gate lost 6.9 ps of setup at
      SS (+14.2 to +7.3 ps; runs/20).
I9    On the 320 bits with an input buffer, the    medium   The stage 8_3 swap gives an RVT gate to a    sign-off timing, func and
      BUFx2 and the AND2x4 drive the bit's long             bit within 3 ps of failing hold at FF (two   shift at FF, mem_ret0_data
      released wire faster than the port did                gates). The limit is met with 1.4 ps beyond  endpoints
      through the SDC's BUFx4 driving cell. On              the 10 ps uncertainty. A larger margin needs
      mem_ret0_data[221] the port to its wire               a slower gate or a hold cell on those bits,
      repeater took 60.6 ps at FF in release 1.0            which release 1.1 does not have; the margin
      (35 fF, 171 ps of slew at the repeater) and           is listed as a weakness.
      54.2 ps in release 1.1 (78 ps of slew), and
      the repeater 33.2 against 26.0 ps. With the
      bank 0 macros clocked 3.2 ps later, hold
      into the macro's write data fell from +16.4
      to +1.4 ps at FF (runs/20).
I10   A released net that 8_2 routes again because medium   Stage 8_4_isolation_slew repairs every load  sign-off electrical, slew
      it lies within 1 um of an added cell can              pin within 10% of the limit on the routed    at every corner and mode;
      come back longer. On run 21's isolation               ECO: a driver with free sites beside it      the stage fails if a pin
      build two did and crossed the 320 ps                  takes a larger size in place, any other net  is over the limit after
      transition limit at SS: mem_ret1_data[142]'s          a repeater halfway to its loads, and only    its extraction
      input buffer net (369 ps at a bypass flop)            the changed nets are routed again
      and mem_addr[22]'s inverter net (337 ps).             (runs/21).
      8_3's electrical report listed both, but no
      stage acted on it, and sign-off failed.
===== ============================================ ======== ============================================ ==========================

Two items were computed close to their limits but not shown to fail. They
are listed below with the release 1.0 figures that bound them.

==================== ============================================== ================== ==========================
Item                 Release 1.0 figures                            Limit              Measured by
==================== ============================================== ================== ==========================
Channel 1 tree       100 to 130 um from mem_ret1_valid to its 512   tree and gate      sign-off timing, func at
                     gates. The worst data bit of the channel has   within each bit's  SS
                     +166.8 ps of setup at SS.                      own setup slack
Channel 0 long nets  229 bits reach a wire repeater 93 um from the  320 ps of slew     sign-off slew and
                     pin on average and 152 um at most, with up to                     capacitance, func at SS
                     35.6 fF of wire, which the gate now drives in
                     place of the port. An AND2x2_ASAP7_75t_L gives
                     about 220 ps of transition into that load at
                     SS. The three longest have about +250 ps of
                     setup at SS.
==================== ============================================== ================== ==========================

Run 18 placed a first tree of BUFx4 cells and read +4.7 ps of setup at SS on
a path from mem_ret1_valid through the tree and a gate into a staging macro,
and larger buffers gave the slack back (runs/18). Both figures were taken
before the ECO was routed.

4. Scan enable timing and timing model
======================================

Two faults were found after release 1.1 in what sign-off times and in what
the hand-off model holds, from the constraint files and from the read-back
check's own figures on runs 17 and 19. They are listed below with their
severity, the fix and the check that covers each one.

===== ============================================ ======== ============================================ ==========================
Case  Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ==========================
H1    The functional SDC held scan_en at 0 and the medium   The shift mode holds scan_en by no case      sign-off timing, shift at
      shift SDC held it at 1 by case analysis, so           analysis, so sign-off times it as an input   SS and FF, paths from
      no sign-off session timed a path from                 against scan_clk with the shift mode's port  scan_en; read-back check,
      scan_en. Its change between shift and                 budgets (specification, section 4.1). The    scan inputs
      capture must reach 8,506 scan-enable pins             timing model leaves it free and gives it
      and the test enable of every clock gate               setup and hold arcs against core_clk
      through the 8, 64 and 512 buffers of its              (integration notes, section 1.3).
      tree within one 10 ns shift cycle, and the
      timing model had no arc for it, so the chip
      could not time it either.
H2    The timing model held one clock-to-output    high     Each corner has a late and an early view.    read-back check, early
      for each output, the latest. At FF the                The early view's clock-to-output is the      clock-to-output at every
      earliest flat clock-to-output was shorter by          late one lowered by the gap between the      corner
      a median of 7.9 ps, 16.7 ps at the next               latest and the earliest flat arrival, so
      largest output and 104.6 ps at desc_ready,            that the chip times setup with the late
      which is driven through logic from several            view and hold with the early one
      registers (runs 17 and 19). A chip that               (integration notes, section 1.3). The
      checks hold at its registers that capture             read-back check judges the early
      the block's outputs with the model sees that          clock-to-output against the same 6 ps as
      data up to 105 ps later than it arrives.              the late one.
===== ============================================ ======== ============================================ ==========================
