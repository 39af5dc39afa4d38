<!-- ==========================================================================
README.md
Slothbear-LDB block: summary, status and use
=========================================================================== -->

# Slothbear-LDB

Slothbear-LDB is the loop load staging buffer of a VLIW vector DSP core. Eight
stream address generators fetch 512-bit lines from a banked data memory ahead
of a modulo-scheduled loop. The lines return out of order and wait in two
staging arrays, one for each load port, until the core consumes them by slot
offset in a rotating frame. The core is frozen only when a consumed line is
still absent. The block is built flat in ASAP7 for 800 MHz, with about 69,000
standard cells and 18 `fakeregfile_64x64` macros.

![Final layout of release 1.2 (run 21, isolation configuration): the macro tier of both banks across the middle, read-out cells above, generators, request issue and presence below, M5 to M7 straps, and the pins coloured by edge](runs/21_isolation_layout.png)

**Status: signed off, release 1.2.** The RTL was frozen at commit a301ef4
and changed once after freeze, at 2e4de83, for three clock-gate enables
that the first tree's timing report showed short (runs/05). Release 1.2 is
the current tree. Run 21 built it on an empty build folder and signed off
both of its configurations: the block
(`SIGNOFF PASS slothbear_ldb: 28 passed` with `--record`, `SIGNOFF PASS slothbear_ldb: 29 passed` at the
release bars) and the block with the return isolation ECO, the one to
integrate (`SIGNOFF PASS slothbear_ldb-isolation: 29 passed` with
`--record`, `SIGNOFF PASS slothbear_ldb-isolation: 30 passed` at the
release bars). Every project check passed on
both layouts, and the hand-off views' read-back passed with the early
clock-to-output judged (runs/21). Releases 1.0 and 1.1 were signed off at
their own commits and are described below.

## Release 1.2

Release 1.2 is the flow of commit 25692da, built and signed off by run 21
(runs/21). Run 21 built the block and the isolation stages up to
8_3_isolation_setup from a clean checkout of c6b08e9, whose files for
those stages are 25692da's, and then the stage that 25692da adds, with
fill and the final stage, on the same build folder. Later commits change
only runs/, doc/ and this README. It mends two faults of release 1.1
(design review, section 4):

* H1. The shift mode's SDC holds scan_en by no case analysis, so sign-off's
  shift sessions time it as an input against scan_clk. Sign-off's timing
  report of the isolation build shows 8,506 setup and 8,506 hold endpoints
  from scan_en at each corner, the SE pin of every scan flop and clock
  gate; the worst setup is +4,374.0 ps at SS and the worst hold +50.3 ps
  at FF (the block: +4,374.1 and +50.8 ps).
* H2. Each corner has a late and an early Liberty view. The early view
  lowers each output's clock-to-output by the gap between its latest and
  its earliest flat arrival (110.1 ps at desc_ready at FF on the isolation
  build, the largest),
  so that a chip times hold at the block's outputs on the earliest
  arrival. The model also gives scan_en setup and hold arcs. The read-back
  check judges the early clock-to-output against the same 6 ps as the late
  one.

It also adds a fourth ECO stage, 8_4_isolation_slew, which repairs on the
routed ECO every net that 8_2_isolation_route routed again and that came
back within 10% of the transition limit (review row I10).

The RTL and the isolation patch are release 1.1's. 5_4_shift_hold now
reads the shift SDC with scan_en free, as sign-off does, so its port
reference register and its delay cells on the AXI4-Lite inputs differ from
release 1.0's, and the layout differs from that stage on. Both
configurations were therefore built and signed off again:

| Command | Builds |
|---|---|
| `make final`, `make handoff` | The block in build/slothbear_ldb/, sign-off configuration signoff/slothbear_ldb.toml |
| `make isolation`, `make isolation-handoff` | The block with the return isolation ECO in build/slothbear_ldb_isolation/, from the block's 5_7_hold_eco database; configuration signoff/slothbear_ldb_isolation.toml |
| `make isolation-checks` | The project's checks on the isolation build, into build/checks_isolation/ |
| `make signoff` | The block and its sign-off and checks, then the isolation ECO and its sign-off, views and checks |

| Configuration | `--record` run | Release bars | Setup SS | Hold FF | Power | Project checks |
|---|---|---|---|---|---|---|
| Block, signoff/slothbear_ldb.toml | `SIGNOFF PASS slothbear_ldb: 28 passed` | `SIGNOFF PASS slothbear_ldb: 29 passed` | +7.1 ps | +7.6 ps | 135.05 mW | 11 of 11 passed, idle power 3.6% with the buses held |
| Isolation build, signoff/slothbear_ldb_isolation.toml | `SIGNOFF PASS slothbear_ldb-isolation: 29 passed` | `SIGNOFF PASS slothbear_ldb-isolation: 30 passed` | +8.2 ps | +2.4 ps | 136.06 mW | 12 of 12 passed, idle power 3.5% held and 6.0% toggling |

Shift-mode setup is +4,204.5 ps at SS on the block (+4,200.3 ps on the
isolation build). The block's layout and figures differ from release
1.0's from the shift-mode round on: hold buffers 2.78% of the cell area
and SLVT cells 2.63% of the cells (release 1.0: 2.82% and 2.69%), clock
insertion 334 ps and skew 58 ps at SS (335 and 59 ps), and 582,203 um of
wire (582,062 um).

The isolation build is the one to integrate: its idle power meets the
limit with the buses toggling as well as held. Its hand-off views are in
build/slothbear_ldb_isolation/handoff/: the GDS, the LEF abstract, a late
and an early Liberty view at each of SS, TT and FF, the netlist, the SPEF,
and the SDC of each mode at each corner with every port delay a plain
number (integration notes, section 1). The integration notes give its
figures where they differ from release 1.0's in section 8
(runs/21_integration_figures.txt).

Closed: the faults H1 and H2 and the slew repair of row I10, sign-off of
both configurations with `--record` and at the release bars, every
project check on both layouts, the idle target met in both bus cases on
the isolation build, the hand-off views of both with their read-back, and
the read-back check seen to fail on views of release 1.1's kind (runs/21).
Open, as weaknesses of layouts that meet every limit: hold at FF on the
isolation build keeps 2.4 ps beyond the 10 ps uncertainty, at a staging
macro's write data from mem_ret0_data[235] (review row I9; block +7.6 ps),
and that figure rests on the macro's typical-only view. The early Liberty
view lowers each output's delay but keeps the late path's output
transition, whose difference from the earliest path's was not measured.
One data bit, mem_ret0_data[354], keeps 39.7 um of ungated pin net up to
a pin hold cell of the block inside the edge, which toggles on an idle
bus. The integration notes give release 1.0's figures in sections 1 to 7;
only the isolation build's were printed again (section 8).

## Release 1.0

Release 1.0 is commit bc1bd64, built and signed off by run 16 (runs/16).
Run 17 rebuilt it from a clean checkout of 13ed96f, which differs from
bc1bd64 only in runs/, doc/, scripts/ and this README, and gave the same
layout and the same sign-off figures. Its release-bar run, with the lock
and the record compared, gave `SIGNOFF PASS slothbear_ldb: 29 passed`
(runs/17). At that commit `make handoff` writes its views into
build/slothbear_ldb/handoff/, with one Liberty model at each of SS, TT and
FF. The integration notes give run 17's figures in sections 1 to 7
(runs/17_integration_figures.txt).

Closed: every sign-off check at the release bars, every project check and
the read-back of the hand-off views, on the layout of runs 16 and 17.
Open: a rebuild with another OpenROAD build or on another host is not
shown to repeat the layout, because optimize_mirroring once mirrored one
cell more from identical inputs (run 14 against runs 16 and 17), and CI
time depends on the host (11.6 minutes at 13ed96f on the host of run 17,
33 minutes at bc1bd64 on an earlier host, against a 20-minute aim).

## Release 1.1

Release 1.1 is commit 91072a7, whose ECO stages, sign-off configuration and
figures are those of run 19 (runs/19). It removes release 1.0's condition
on idle power, which holds only while the data memory and the core hold
their buses while invalid. It gates
each return data bit with its channel's valid at the east pins, by a
functional ECO on release 1.0's routed layout (specification, section 7.2;
interface specification, section 3). The RTL change is
eco/isolation/rtl.patch, which `make isolation` applies to a copy of rtl/,
synthesizes with the release's script and brings into release 1.0's
5_7_hold_eco database in three stages: 8_1_isolation_place (1,024 gates,
320 input buffers and two enable trees, placed with every released cell
locked), 8_2_isolation_route (the changed nets routed around the kept
wires) and 8_3_isolation_setup (hold and setup by threshold swap on the
changed paths), then fill and the final database and GDS in
build/slothbear_ldb_isolation/. Its sign-off configuration is
signoff/slothbear_ldb_isolation.toml, with release 1.0's 5_7_hold_eco
database as its `[frozen]` start and its own goals. At commit 91072a7,
`make final` builds release 1.0 and `make isolation` release 1.1.

Run 19 built and signed off release 1.1 (runs/19): `SIGNOFF PASS
slothbear_ldb-isolation: 29 passed` with `--record`, and `SIGNOFF PASS
slothbear_ldb-isolation: 30 passed` at the release bars. Every project check
passed on its layout. Idle standard-cell power is 3.5% of the workload's
with the buses held (1.23 mW of 34.87 mW) and 6.0% with them toggling at
random (2.10 mW of 34.97 mW), against at most 15%. Setup at SS is +7.3 ps
and hold at FF +1.4 ps (release 1.0: +11.1 and +8.3 ps). The `[frozen]`
comparison with release 1.0's 5_7_hold_eco database kept ports, pins, pin
order, outline, clock tree and placement: 1,420 cells added, none removed,
resized or moved, 4,669 nets rerouted. In the same session release 1.0's
configuration at the release bars gave `SIGNOFF PASS slothbear_ldb: 29
passed` on run 17's build.

Run 20 ran `make signoff` from a clean checkout of a06d0da (whose flow,
RTL, ECO and sign-off files are 91072a7's) on an empty build folder in
4 h 51 min: 3 h 37 min for release 1.0 and 1 h 14 min for the ECO. Every
stage database of both releases equals run 17's and run 19's byte for
byte; the GDS files differ only in their header dates. Both sign-offs
passed with `--record` and left runs/signoff.csv unchanged, every project
check passed on both layouts, and the release-bar runs that followed gave
`SIGNOFF PASS slothbear_ldb: 29 passed` and `SIGNOFF PASS
slothbear_ldb-isolation: 30 passed` (runs/20).

Closed: the patch, the ECO stages, sign-off at the release bars from one
`make signoff` on a clean checkout, every project check with the idle
target met in both bus cases, the hand-off views with their read-back, and
the review rows I1 to I9 (design review, section 3).
runs/19_integration_figures.txt holds release 1.1's integration figures,
and runs/isolation_cells.png marks its added cells.
Open, as weaknesses of a layout that meets every limit: hold at FF has
+1.4 ps beyond the full 10 ps uncertainty (shift mode +1.5 ps), on a long
data bit of channel 0 whose input buffer and gate drive its wire faster
than the SDC's driving cell did from the port, against 8.3 ps in release
1.0 (review row I9). The ECO's new wires couple to the unchanged core_clk
port wire and to tag nets, which moved the clock arrivals by up to 5 ps
and took 3 to 7 ps of setup from the tag paths (review row I8). One data
bit, mem_ret0_data[354], keeps about 40 um of ungated pin net up to the
hold cell that release 1.0 placed 28 um inside the edge (runs/20).
CI passed at 91072a7 in 15.4 minutes (923 s) from a fresh clone with an
empty build folder and an empty environment and HOME, on this machine with
nothing beside it; the ECO's step took 34 s of that. At 30ea161 it passed
in 15.7 minutes (939 s) from a fresh clone with an empty build folder and
an empty HOME (runs/20).

## Targets and results

The targets of the specification are listed below against the figures of
release 1.2's isolation build, the one to integrate, from run 21 (runs/21).
Runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Line reads, workload | at least 2,000 per kcycle | 2,000 | bench test=workload |
| Line writes, workload | at least 2,000 per kcycle | 2,000 | bench test=workload |
| Freeze cycles, workload | 0 | 0 | bench test=workload |
| Consume to result, line present | at most 6 cycles | 5 | checks/latency, eleven bench runs |
| Freeze decision | one cycle, from registers | core_freeze driven by one register | checks/freeze_path |
| Setup, func, SS 0.63 V 100 C, 5% OCV, 38 ps | slack at least 0 | +8.2 ps (block +7.1 ps) | sign-off, runs/21 |
| Setup, shift, SS | slack at least 0 | +4,200.3 ps; from scan_en +4,374.0 ps | sign-off, runs/21 |
| Hold, FF, 10 ps uncertainty | slack at least 0 | +2.5 ps func, +2.4 ps shift; SS +29.4 ps, TT +16.8 ps; from scan_en +50.3 ps (block +7.6 ps func and shift) | sign-off, runs/21 |
| Slew | at most 320 ps | 0 pins over, 272.3 ps worst at SS and 268.2 ps at FF | sign-off electrical, runs/21 |
| Starting utilization | 53% | 53.4% | runs/05 |
| Aspect ratio, outline | at most 1.3, die at most 24,931.2 um2 | 1.00 (core 153.522 x 153.630 um), die 24,931.1 um2 | checks/layout, sign-off goal, runs/21 |
| Clock insertion | at most 350 ps (420 ps behind the divider) | 337 ps at SS (316 ps behind the divider) | checks/clock_tree, runs/21 |
| Clock skew, macro pins included | at most 80 ps | 57 ps at SS | checks/clock_tree, runs/21 |
| Hold buffers | under 8% of cell area | 2.74%, the post-route rounds' delay cells included | checks/hold_buffers, runs/21 |
| SLVT share | at most 35% of cells | 2.68% | checks/slvt_share, runs/21 |
| Idle standard-cell power | at most 15% of the workload's | 3.5% with the core's and memory's buses held while invalid (1.23 mW idle, 34.88 mW workload); 6.0% with them toggling at random (2.10 mW, 34.98 mW) | checks/idle_power, runs/21 |
| Static IR drop | at most 3% per rail | 1.72% on VDD, 1.58% on VSS (estimates) | sign-off ir, runs/21 |
| Scan chains | every chain shifts a pattern | 16 of 16 chains, 529 or 530 flops each | checks/scan_shift, runs/21 |
| Four-state reset | no control output unknown | 37 control bits known | checks/reset_x |
| Cells | at most 96,000 | 70,633 synthesized with the isolation patch (block 69,942) | sign-off size, runs/21 |
| DRC, antennas | clean | 0 violations (25,446 markers in rules that stock blocks break), no antenna rules in the kit | sign-off drc, runs/21 |
| LVS | no error beyond a stock block's | passed (metal and vias traced to cell pins; the kit has no LVS deck) | sign-off lvs, runs/21 |
| Routing | no open, no rule violation | 0 opens, 0 router violations, 595,910 um of wire | sign-off routing, runs/21 |

Figures that involve the macros rest on their typical-only view, and power
and IR drop on the estimated 1.2 mW of each macro, so those figures are
estimates. Sign-off figures are from extracted parasitics. Hold is checked
with the whole 10 ps hold uncertainty of the specification, and the
isolation build leaves 2.4 ps of slack beyond it, on a return data bit
whose input buffer and gate drive its long wire into a staging macro
(review row I9). The block alone meets the idle power limit only while
the data memory and the core hold their data while valid is low
(integration notes, section 4); the isolation build meets it with those
buses toggling too.

## Use

The test command, which CI runs, is

    bash .ci/run

It runs `signoff run signoff/slothbear_ldb.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with the constraint, supply, floorplan and
scan checks (`make ci-flow`), `signoff run signoff/slothbear_ldb_isolation.toml
--only lock,design,bench` on the isolation build's patched RTL copy (34 s alone), and
`signoff run --early` on the placed database.
Other targets:

| Command | What it does |
|---|---|
| `make bench` | Builds the testbench with Verilator and runs its eleven runs |
| `make model` | Builds and checks the two protocol models with Rumur (outside CI) |
| `make place` | Synthesis, scan replacement, floorplan, grid, placement, scan stitching, repair |
| `make cts`, `make route`, `make final` | Clock tree, routing, fill, final database and GDS |
| `make handoff` | GDS, LEF abstract, a late and an early Liberty view at each of SS, TT and FF, netlist, SPEF, and SDC of each mode at each corner with every port delay a plain number |
| `make own-checks` | The project's own measurements of the targets that sign-off does not measure |
| `make signoff` | Rebuilds everything, runs the full sign-off with `--record`, builds the hand-off views and runs the own checks, the views' read-back included |

CI time depends on the host. `.ci/run` passed in 11.6 minutes (697 s) at
commit 13ed96f, whose flow files are those of bc1bd64, with an empty build
folder and beside run 17's placement, within its aim of 20 minutes. Global
placement took 435 s of that. The same test at bc1bd64 on an earlier,
slower host took 33 minutes (2,001 s), 1,140 s of it in global placement.
At d9315a5, which differs from 13ed96f only in runs/, doc/ and this
README, it passed in 13.5 minutes (807 s) from an empty build with an
empty environment and HOME, on the same host with nothing beside it.
The function checks run beside the flow and take about 3 minutes. At
5c2b893, release 1.2's record commit, it passed in 15.2 minutes (913 s)
from a fresh clone with an empty build folder and an empty HOME, on this
host with nothing beside it (runs/21).

`scripts/integration_figures.sh BUILD` prints every figure of the
integration notes from a build folder (runs/17_integration_figures.txt for
release 1.0, runs/21_integration_figures.txt for release 1.2's isolation
build).

Every stage saves its database in `build/slothbear_ldb/` and runs again only
when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff` (its verdict is the project's
sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, and, for `make model`, Rumur (Debian package
`rumur`).

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the macro's behavioural model in `rtl/sim/` |
| `tb/`, `model/` | Self-checking testbench, reference model and protocol models |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Flow library, stage scripts and the block's setup, floorplan, pin, grid, clock and ECO files |
| `checks/` | The project's own measurements |
| `signoff/` | Sign-off configuration, locked limits, feed points and open items |
| `doc/` | Specification, interface specification, design review and integration notes |
| `runs/` | Run table and run records |

## State as of this commit

Closed: the specification and interface specification, the design review
table, both protocol models, the RTL at full size, the testbench with all
eleven runs passing, coverage and mutants, the constraints of both modes
with scan_en timed in the shift mode, the flow to GDS with its post-route
rounds, the scan enable tree, setup, hold and slew at every corner, the
clock tree's insertion and skew, every project check, the hand-off views
with their late and early timing models and their read-back check, and
the integration notes, on the two layouts of release 1.2 that run 21
built from a clean checkout. signoff/pending is empty. Open: the layout
depends on optimize_mirroring in 4_2_cts_repair, which in the installed
OpenROAD mirrored 33,293 cells in runs 14 and 21's first try and 33,294 in
runs 16, 17, 20 and 21 from identical inputs. Release 1.2 is the layout of
33,294, and a rebuild that reports 33,293 in the stage's log needs that
stage run again to give it (runs/16, runs/21). CI time depends on the
host and on what runs beside it (section Use).

The flow closes timing after routing in five steps (runs/10 to runs/15).
The ECO round (5_3_eco) repairs slew and hold on the routed layout's
extraction and routes every net again. A shift-mode round
(5_4_shift_hold) puts delay cells on the AXI4-Lite input paths, which only
the shift mode's port reference leaves short of hold. The repair round
(5_5_repair) reads the rerouted layout's extraction, swaps the cells of
paths within 5 ps of failing setup to SLVT, repairs slew and hold, and
routes every net again. 5_6_vt_swap swaps thresholds only, so it changes
no wire. The last stage (5_7_hold_eco) extracts the layout again, reads
the constraints after the parasitics as sign-off does, puts a delay cell
at every endpoint within 8 ps of hold, and routes incrementally. Before
that route it removes the wires of every net with a zero-extension M2
wire end on a gcell line inside one of its own pins, which stopped the
earlier incremental routes with DRT-1231 (runs/12). On run 15's layout
that was 3 nets, and the route ended with no violation and no DRT-1231.

In run 06 the setup misses were the paths that the plan names as the
tightest, in cycle C0: the return tags (625 ps input delay) into the presence
and freeze registers and a presence gate enable, and the consume slot into
the macros' read address. In run 10 the worst is the iteration register into
request channel 1's output register. The port budgets
also count from the register nearest the mean clock arrival, chosen when the
SDC is read. The flow's stages before the ECO round read the SDC before
their parasitics, so they judge the port paths against another register than
sign-off does. The difference was 8 ps at the fast corner in run 06, and it
is the likely cause of run 07's hold misses at the macro inputs (+7.9 ps
after the tree, -40.1 ps on the extracted route). It has not been changed
in the stages up to 5_6_vt_swap, which on run 14 read +0.7 ps of hold at
FF where sign-off read -6.6 ps (runs/14). 5_7_hold_eco reads them in
sign-off's order and saw -6.9 ps on the same layout (runs/15).

The four mutant survivors of run 05 (read-out root-gate enables and the
read-out busy flags) are caught by an extra bench that watches the root clock
gates while the block is idle (`tb/ldb_tb_gate_probe.sv`, bound to the clock
gate cell). Sign-off counts it for mutants and coverage but not at a release,
where the design's own bench catches 93.3% of all mutants and 90% of the
control mutants, against bars of 26 of 30 and 14 of 20.
