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
tree's timing report showed short (runs/05). The design is placed, has its
clock tree, is routed and has a GDS (run 05). The last sign-off run on that
layout ended `SIGNOFF OPEN slothbear_ldb (not signed off): 26 passed; open:
slack, electrical`. Its figures and the project's own checks are summarized
below, and every open item stands in `signoff/pending` with its figure.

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
| Setup, func, SS 0.63 V 100 C, 5% OCV, 38 ps | slack at least 0 | -55.7 ps, 138 endpoints (core_iter into presence) | sign-off, runs/05 |
| Setup, shift, SS | slack at least 0 | +4,135 ps | sign-off, runs/05 |
| Hold, FF | slack at least 0 | -9.7 ps func (return inputs to bank 0 macros), -9.8 ps shift | sign-off, runs/05 |
| Starting utilization | 53% | 53.4% | runs/05 |
| Aspect ratio | at most 1.3 | 1.00 (core 153.522 x 153.630 um) | checks/layout |
| Clock insertion | at most 350 ps (420 ps behind the divider) | 381 ps at SS (342 ps behind the divider) | checks/clock_tree, runs/05 |
| Clock skew, macro pins included | at most 80 ps | 88 ps at SS (own check); sign-off's clock_skew figure 73.1 ps | checks/clock_tree, sign-off |
| Hold buffers | under 8% of cell area | 1.77% | checks/hold_buffers |
| SLVT share | at most 35% of cells | 2.27% | checks/slvt_share |
| Idle standard-cell power | at most 15% of the workload's | 16.2% (5.37 mW idle, 33.10 mW workload) | checks/idle_power |
| Static IR drop | at most 3% per rail | 1.96% VDD, 1.89% VSS | sign-off ir |
| Scan chains | every chain shifts a pattern | 16 of 16 chains, 529 or 530 flops each | checks/scan_shift |
| Four-state reset | no control output unknown | 37 control bits known | checks/reset_x |
| Cells | at most 96,000 | 69,942 synthesized, 76,539 placed | sign-off size |
| DRC, antennas | clean | 0 violations (24,008 markers in rules that stock blocks break), no antenna rules in the kit | sign-off drc |
| LVS | no error beyond a stock block's | passed (metal and vias traced to cell pins; the kit has no LVS deck) | sign-off lvs |
| Routing | no open, no rule violation | 0 opens, 0 router violations, 574,372 um of wire | sign-off routing |

Figures that involve the macros rest on their typical-only view, and power
and IR drop on the estimated 1.2 mW of each macro, so those figures are
estimates. Sign-off figures are from the full run on the routed layout of
2e4de83 (run 05), with extracted parasitics.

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

A CI run of this repository in a fresh clone took 30 minutes (commit
d187a30, beside a full sign-off run on 8 jobs), over the 20 minutes aimed at;
global placement takes about 18 of them.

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
the flow to GDS. The last full sign-off run, on the routed layout of 2e4de83,
passed design, bench, coverage, mutants, gatesim, size, equivalence, RTL
comparison, structure, crossings, placement, macros, grid, routing, DRC, LVS,
power, IR drop, clocks, SDC, constraint coverage and exceptions. Open: setup
at SS (-55.7 ps) and hold at FF (-9.8 ps) on extracted parasitics, slew on
the scan-enable pins, clock insertion (381 ps) and skew (88 ps) as the own
check measures them, and idle power (16.2% of the workload's). No ECO round has been run on the routed layout yet. The
open items are listed with their figures in `signoff/pending`.

The mutant survivors of the last run are terms of the read-out root gates'
enables and of the read-out busy flags that feed them, which change power and
no output, so no bench run can catch them.
