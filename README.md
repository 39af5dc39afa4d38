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

![Routed layout: the macro tier of both banks across the middle, read-out above, generators, request issue and presence below, memory pins on the east edge above and below the tier](runs/layout.png)

**Status: not signed off.** The RTL was frozen at commit a301ef4 and changed
once after freeze, at 2e4de83, for three clock-gate enables that the first
tree's timing report showed short (runs/05). The latest full sign-off run is
on the layout of run 06, which is run 05's routed layout after one ECO round:
`SIGNOFF FAIL slothbear_ldb (not signed off): 27 passed; failed: electrical;
open: slack`. The electrical item failed only because its pending row was
still listed while slew passed, and that row is now removed. Run 07 rebuilt
the clock tree on lower targets and meets the insertion and skew limits on
its routed layout, but its ECO round broke setup (-545 ps, see runs/07), so
the figures below are run 06's unless marked. The flow at this commit
builds run 07; run 06's database came from the flow of 21fc2f9 on run 05's
tree. Every open item stands in
`signoff/pending` with its figure.

## Targets and results

The targets of the specification are listed below against the latest measured
figure and the run that gave it. Runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Line reads, workload | at least 2,000 per kcycle | 2,000 | bench test=workload |
| Line writes, workload | at least 2,000 per kcycle | 2,000 | bench test=workload |
| Freeze cycles, workload | 0 | 0 | bench test=workload |
| Consume to result, line present | at most 6 cycles | 5 | checks/latency, eleven bench runs |
| Freeze decision | one cycle, from registers | core_freeze driven by one register | checks/freeze_path |
| Setup, func, SS 0.63 V 100 C, 5% OCV, 38 ps | slack at least 0 | -43.8 ps, 91 endpoints (return tags and consume slot in cycle C0) | sign-off, runs/06 |
| Setup, shift, SS | slack at least 0 | +4,186 ps | sign-off, runs/06 |
| Hold, FF | slack at least 0 | -7.6 ps func, -7.7 ps shift (return inputs to bank 0 macros) | sign-off, runs/06 |
| Starting utilization | 53% | 53.4% | runs/05 |
| Aspect ratio | at most 1.3 | 1.00 (core 153.522 x 153.630 um) | checks/layout |
| Clock insertion | at most 350 ps (420 ps behind the divider) | 376 ps at SS (340 ps behind the divider); run 07's tree 345 ps on its routed layout, before ECO | checks/clock_tree, runs/06, runs/07 |
| Clock skew, macro pins included | at most 80 ps | 88 ps at SS (own check); run 07's tree 71 ps; sign-off's clock_skew figure 72.9 ps | checks/clock_tree, sign-off |
| Hold buffers | under 8% of cell area | 2.12% (run 06; 117 slew buffers of the ECO round are counted in it) | checks/hold_buffers |
| SLVT share | at most 35% of cells | 2.45% | checks/slvt_share |
| Idle standard-cell power | at most 15% of the workload's | 4.1% with the core's and memory's data held while invalid (1.37 mW idle, 33.07 mW workload); 16.3% with those buses toggling at random | checks/idle_power, runs/06 |
| Static IR drop | at most 3% per rail | 1.96% | sign-off ir, runs/06 |
| Scan chains | every chain shifts a pattern | 16 of 16 chains, 529 or 530 flops each | checks/scan_shift |
| Four-state reset | no control output unknown | 37 control bits known | checks/reset_x |
| Cells | at most 96,000 | 69,942 synthesized, 76,991 placed | sign-off size, runs/06 |
| DRC, antennas | clean | 0 violations (24,145 markers in rules that stock blocks break), no antenna rules in the kit | sign-off drc, runs/06 |
| LVS | no error beyond a stock block's | passed (metal and vias traced to cell pins; the kit has no LVS deck) | sign-off lvs |
| Routing | no open, no rule violation | 0 opens, 0 router violations, 575,710 um of wire | sign-off routing, runs/06 |

Figures that involve the macros rest on their typical-only view, and power
and IR drop on the estimated 1.2 mW of each macro, so those figures are
estimates. Sign-off figures are from the full run on the routed layout of
run 06 (RTL 2e4de83, flow of 21fc2f9), with extracted parasitics. Run 07's
figures come from the flow at f19a774 and the own clock check's extraction.
The idle power limit is met under the condition that the integration notes
state (section 4): the data memory and the core hold their data while valid
is low. With random data on those buses the idle figure is 16.3%, over the
limit.

## Use

The test command, which CI runs, is

    bash .ci/run

It runs `signoff run signoff/slothbear_ldb.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with the constraint, supply, floorplan and
scan checks (`make ci-flow`), and `signoff run --early` on the placed database.
Other targets:

| Command | What it does |
|---|---|
| `make bench` | Builds the testbench with Verilator and runs its eleven runs |
| `make model` | Builds and checks the two protocol models with Rumur (outside CI) |
| `make place` | Synthesis, scan replacement, floorplan, grid, placement, scan stitching, repair |
| `make cts`, `make route`, `make final` | Clock tree, routing, fill, final database and GDS |
| `make handoff` | GDS, LEF abstract, Liberty for each corner, netlist, SPEF and SDC |
| `make own-checks` | The project's own measurements of the targets that sign-off does not measure |
| `make signoff` | Rebuilds everything and runs the full sign-off and the own checks |

A CI run of this repository in a fresh clone passed in 32 minutes (commit
3d20f84, 3 passed and 0 failed, beside an ECO round's detailed route on 12
threads), over the 20 minutes aimed at; global placement takes about 18 of
them.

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
eleven runs passing, coverage and mutants, the constraints of both modes, and
the flow to GDS with an ECO round on the extracted layout. The last full
sign-off run, on run 06, passed every item but slack (electrical failed only
on its stale pending row). Open: setup at SS (-43.8 ps) and hold at FF
(-7.7 ps) on extracted parasitics, and clock insertion (376 ps) and skew
(88 ps) as the own check measures them on run 06. Run 07's tree meets both
clock limits on its routed layout (345 ps, 71 ps). Runs 07 and 08 showed
that delay cells put at the drivers of routed return wires, and cells that
the resizer changes, are timed far too optimistically in the round, so the
round now puts hold cells at the short pins themselves and does no setup
repair (run 09). Run 09's database was lost before its sign-off. Run 10
rebuilds the design from a clean checkout: its routed layout reads -12.0 ps
of setup and -26.7 ps of hold on the round's own extraction, its first ECO
round stopped with DRT-1231 in the incremental detailed route, and the
round now routes every net again on its guides. With that, run 10's round
routed clean and its own extraction reads -15.9 ps of setup at SS and
-7.4 ps of hold at FF; its sign-off run had not ended at this commit. The
layout picture is run 10's. The open items are listed
with their figures in `signoff/pending`.

The remaining setup misses are the paths that the plan names as the tightest,
in cycle C0: the return tags (625 ps input delay) into the presence and
freeze registers and a presence gate enable, and the consume slot into the
macros' read address. Sizing alone does not close them. The port budgets
also count from the register nearest the mean clock arrival, chosen when the
SDC is read. The flow's stages before the ECO round read the SDC before
their parasitics, so they judge the port paths against another register than
sign-off does. The difference was 8 ps at the fast corner in run 06, and it
is the likely cause of run 07's hold misses at the macro inputs (+7.9 ps
after the tree, -40.1 ps on the extracted route). It has not been changed
in those stages yet.

The four mutant survivors of run 05 (read-out root-gate enables and the
read-out busy flags) are caught by an extra bench that watches the root clock
gates while the block is idle (`tb/ldb_tb_gate_probe.sv`, bound to the clock
gate cell). Sign-off counts it for mutants and coverage but not at a release,
where the design's own bench catches 93.3% of all mutants and 90% of the
control mutants, against bars of 26 of 30 and 14 of 20.
