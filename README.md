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

![Placed layout: the macro tier of both banks across the middle, read-out above, generators, request issue and presence below](runs/layout.png)

**Status: not signed off.** The RTL is frozen at commit a301ef4 and its
placement misses setup by 3.3 ps on estimated parasitics (run 04). The
clock tree and global route were built only on an earlier RTL, whose global
route ended with 1,730 overflow at the east end of the macro tier, so there is
no detailed route, final layout or passing sign-off run yet. Every open item
stands in `signoff/pending` with its figure.

## Targets and results

The targets of the specification are listed below against the latest measured
figure and the run that gave it. Runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Line reads, workload | at least 2,000 per kcycle | 2,000 | bench test=workload |
| Line writes, workload | at least 2,000 per kcycle | 2,000 | bench test=workload |
| Freeze cycles, workload | 0 | 0 | bench test=workload |
| Consume to result, line present | at most 6 cycles | 5 | all eleven bench runs |
| Freeze decision | one cycle, from registers | core_freeze driven by one register, no input path | checks/freeze_path |
| Setup, core_clk, SS 0.63 V 100 C, 5% OCV, 38 ps | slack at least 0 | -3.3 ps func, +4,190 ps shift (placed, ideal clock) | runs/04 |
| Hold at FF, placed | slack at least 0 | -2.1 ps (placed, ideal clock) | runs/04 |
| Setup after the clock tree | slack at least 0 | -211.6 ps (pre-freeze RTL) | runs/03 |
| Hold at FF after the clock tree | slack at least 0 | +6.2 ps (pre-freeze RTL) | runs/03 |
| Starting utilization | 53% | 52.9% | runs/04 |
| Aspect ratio | at most 1.3 | 1.00 (core 153.522 x 153.630 um) | runs/04 |
| Clock insertion | at most 350 ps (420 ps behind the divider) | 374.5 ps at SS (pre-freeze RTL) | runs/03 |
| Clock skew | at most 80 ps | 94.6 ps at SS (pre-freeze RTL) | runs/03 |
| Hold buffers | under 8% of cell area | 3.89% (pre-freeze RTL) | runs/03 |
| SLVT share | at most 35% of cells | 4.6% after the tree (pre-freeze RTL), 0.3% placed | checks/slvt_share, runs/04 |
| Idle standard-cell power | at most 15% of the workload's | 23.5% after the tree (pre-freeze RTL); 11.1% placed, no tree (557eaa4); both estimates | checks/idle_power, runs/04 |
| Static IR drop | at most 3% per rail | not measured: no routed layout | |
| Scan chains | every chain shifts a pattern | 16 of 16 chains, 521 flops each (pre-freeze RTL) | checks/scan_shift |
| Four-state reset | no control output unknown | 37 control bits known | checks/reset_x |
| Cells | at most 96,000 | 69,427 synthesized | runs/04 |
| DRC, LVS, antennas | clean | not run: no detailed route | |

Figures from the clock tree, power and placement rest on parasitics estimated
from placement, and those that involve the macros rest on their typical-only
view, so all of them are estimates. "Pre-freeze RTL" marks figures measured on
the database built from the RTL before its last timing and idle-power changes.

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

A CI run of this repository in a fresh clone took 34 minutes, over the
20 minutes aimed at; global placement takes about 18 of them.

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
table, both protocol models, the RTL at full size (frozen at a301ef4), the
testbench with all eleven runs passing, coverage and mutants, the constraints
of both modes, and the flow through detailed placement within the aim for the
trial netlist. Built but not meeting their targets: the clock tree (insertion
and skew at the slow corner) and its repair (setup), on the pre-freeze RTL.
Open: the rebuild of the tree on the frozen RTL, global routing without
overflow (the return bits' entry at the east end of the tier), detailed
routing, idle power, and the full sign-off with its layout, DRC, LVS, IR-drop
and power checks. The open items are listed with their figures in
`signoff/pending`.

The clock figures disagree between two measurements of the same tree-built
database: the flow's tree report gives 374.5 ps of insertion and 94.6 ps of
skew at the slow corner (midpoint of early and late arrival), and the own
check `checks/clock_tree` gives 259 ps and 47 ps (latest rising arrival). The
cause has not been found, so the table quotes the worse figures.

The three mutant survivors of the last run are terms of clock-gate enables,
which change power and no output, so no bench run can catch them; the proof
that would replace them did not finish at this size.
