#!/usr/bin/env python3
# ==========================================================================
# integration_figures.py
# Figures of the integration notes from one build
# ==========================================================================

import json
import re
from datetime import datetime, timezone
import statistics
import sys
from pathlib import Path

CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
MACRO_COUNT = 18

# Lines are printed only when every figure was read
lines = []


class Unreadable(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Unreadable(message)


def text(path):
    need(path.is_file() and path.stat().st_size > 0, f"{path}: missing or empty")
    return path.read_text()


def number(value, where):
    try:
        return float(value)
    except (TypeError, ValueError):
        raise Unreadable(f"{where}: '{value}' is not a number")


def emit(label, *values):
    for value in values:
        need(value is not None and str(value).strip() != "", f"no value for '{label}'")
    lines.append(f"{label:<44} {' '.join(str(value) for value in values)}")


def section(title):
    lines.append("")
    lines.append(f"== {title}")


def register_name(pin):
    return re.sub(r"(\$[^/]*)?/[A-Za-z]+$", "", pin)


def bus_ranges(names):
    buses = {}
    singles = []
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    parts = sorted(singles)
    for bus, bits in sorted(buses.items()):
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            parts.append(f"{bus}[{previous}:{start}]" if previous != start else f"{bus}[{start}]")
            if bit is not None:
                start = previous = bit
    return " ".join(parts) if parts else "none"


# ==========================================================================
# 1. Hand-off views
# ==========================================================================

def abstract_size(build):
    readback = text(build / "checks/handoff_readback.out")
    lef = re.search(r"^lef_um\s+(\S+)\s+(\S+)\s*$", readback, re.M)
    gds = re.search(r"^gds_um\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", readback, re.M)
    need(lef and gds, "checks/handoff_readback.out: no lef_um or gds_um line")
    section("1.1 LEF abstract")
    emit("lef size", f"{lef.group(1)} x {lef.group(2)} um")
    width = number(gds.group(3), "gds_um") - number(gds.group(1), "gds_um")
    height = number(gds.group(4), "gds_um") - number(gds.group(2), "gds_um")
    emit("gds size", f"{width:.3f} x {height:.3f} um")


def sdc_delays(path):
    delays = {}
    pattern = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] .*-(max|min) \[get_ports \{(\S+)\}\]")
    for line in text(path).splitlines():
        match = pattern.match(line)
        if match:
            delays[(match.group(5), match.group(4))] = (match.group(3), number(match.group(2), path))
    need(delays, f"{path}: no port delay")
    return delays


def reference_arrivals(build):
    section("1.2 Reference arrivals of the hand-off SDC")
    handoff = build / "slothbear_ldb/handoff"
    logs = build / "slothbear_ldb/logs"
    budgets = {"func": {"core_clk": ("core_iter", 440.0), "axil_clk": ("s_axil_wvalid", 1250.0)},
               "shift": {"scan_clk": ("core_iter", 5000.0)}}
    for mode in ("func", "shift"):
        for corner, view in CORNERS:
            log = logs / f"7_2_sdc_{mode}_{view}.log"
            rows = [line.split() for line in text(log).splitlines()
                    if re.match(rf"^{mode}\s+\S+_clk\s+-?[0-9.]+\s+-?[0-9.]+\s+\S+$", line)]
            clocks = {row[1]: row for row in rows}
            need(set(clocks) == set(budgets[mode]), f"{log}: clocks {sorted(clocks)}, expected {sorted(budgets[mode])}")
            delays = sdc_delays(handoff / f"{mode}_{view}.sdc")
            for clock, (port, budget) in budgets[mode].items():
                early = number(clocks[clock][2], log)
                late = number(clocks[clock][3], log)
                need((port, "max") in delays and (port, "min") in delays, f"{mode}_{view}.sdc: no delays on {port}")
                written_clock, late_delay = delays[(port, "max")]
                early_delay = delays[(port, "min")][1]
                need(written_clock == clock, f"{mode}_{view}.sdc: {port} against {written_clock}, expected {clock}")
                need(abs(late_delay - budget - late) < 0.06 and abs(early_delay - early) < 0.06,
                     f"{mode}_{view}.sdc: {port} delays {early_delay}, {late_delay} disagree with {log.name} ({early}, {late})")
                emit(f"arrival {mode} {clock} {corner} early, late", f"{early:.1f}, {late:.1f} ps",
                     register_name(clocks[clock][4]))

    delays = sdc_delays(handoff / "func_slow.sdc")
    issue = {port: value for (port, side), (clock, value) in delays.items()
             if side == "max" and re.match(r"^(core_rst_n|core_iter|core_loop_|core_cons)", port)}
    need(issue, "func_slow.sdc: no -max delay on the issue inputs")
    need(max(issue.values()) - min(issue.values()) < 0.001, "func_slow.sdc: issue inputs carry different -max delays")
    emit("440 ps budget as -max input delay, func_slow.sdc", f"{max(issue.values()):.1f} ps ({len(issue)} issue inputs)")


def liberty_pins(path):
    pins = {}
    body = text(path)
    for chunk in body.split('pin("')[1:]:
        name = chunk[:chunk.index('"')]
        direction = re.search(r"direction : (\w+);", chunk)
        need(direction, f"{path}: pin {name} without direction")
        kinds = set(re.findall(r"timing_type : (\w+);", chunk))
        tables = {}
        for kind in ("cell_rise", "cell_fall"):
            table = re.search(kind + r"\(template_\d+\) \{\s*index_1\(\"([^\"]*)\"\);\s*values\(\"([^\"]*)\"\)", chunk)
            if table:
                tables[kind] = ([float(x) for x in table.group(1).split(",")], [float(x) for x in table.group(2).split(",")])
        pins[name] = (direction.group(1), kinds, tables)
    need(pins, f"{path}: no pin")
    return pins


def timing_model(build):
    section("1.3 Timing model")
    handoff = build / "slothbear_ldb/handoff"
    counted = None
    for corner, view in CORNERS:
        pins = liberty_pins(handoff / f"slothbear_ldb_{view}_late.lib")
        inputs = [name for name, (direction, kinds, _) in pins.items()
                  if direction == "input" and name not in ("VDD", "VSS", "core_clk")]
        outputs = [name for name, (direction, _, _) in pins.items() if direction == "output"]
        checked = [name for name in inputs if {"setup_rising", "hold_rising"} <= pins[name][1]]
        driven = [name for name in outputs if "rising_edge" in pins[name][1]]
        figures = (len(checked), len(inputs), len(driven), len(outputs),
                   bus_ranges([name for name in inputs if name not in checked]),
                   bus_ranges([name for name in outputs if name not in driven]))
        emit(f"liberty {corner} inputs with setup and hold", f"{figures[0]} of {figures[1]}")
        emit(f"liberty {corner} outputs with clock to output", f"{figures[2]} of {figures[3]}")
        emit(f"liberty {corner} inputs without arcs", figures[4])
        emit(f"liberty {corner} outputs without arcs", figures[5])
        need(counted is None or counted == figures, f"slothbear_ldb_{view}_late.lib: arcs differ from the other corners")
        counted = figures
        if view == "slow":
            outputs = set(driven)
            sdc = handoff / "func_slow.sdc"
            loads = {match.group(2): number(match.group(1), sdc) for match in
                     re.finditer(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", text(sdc), re.M)}
            slopes = []
            for name in driven:
                need(name in loads, f"{sdc}: no load on {name}")
                for kind, (index, values) in pins[name][2].items():
                    segment = max(0, min(len(index) - 2, sum(1 for point in index if point <= loads[name]) - 1))
                    slope = (values[segment + 1] - values[segment]) / (index[segment + 1] - index[segment])
                    slopes.append((slope, name, kind, loads[name]))
            need(slopes, "slothbear_ldb_slow_late.lib: no clock-to-output table")
            steepest = max(slopes)

    readback = build / "checks/handoff_readback"
    for corner, _ in CORNERS:
        sides = {}
        for side in ("flat", "model"):
            figures = {}
            path = readback / f"{corner}_{side}.tsv"
            for line in text(path).splitlines():
                fields = line.split("\t")
                need(len(fields) == 3, f"{path}: unparsed line '{line}'")
                if fields[1].startswith("early_"):
                    figures[(fields[0], fields[1])] = number(fields[2], path)
            need(figures, f"{path}: no early clock to output")
            sides[side] = figures
        gaps = {}
        for key, flat in sides["flat"].items():
            need(key in sides["model"], f"{corner}: {key[0]} {key[1]} missing from the model side")
            gaps[key[0]] = max(gaps.get(key[0], -1e9), sides["model"][key] - flat)
        ordered = sorted(gaps.values())
        largest = max(gaps, key=gaps.get)
        rest = sorted(value for name, value in gaps.items() if name != largest)
        emit(f"early clock to output, model less flat, {corner}",
             f"{len(ordered)} outputs, median {statistics.median(ordered):.1f} ps,"
             f" 5% to 95% {rest[int(0.05 * len(rest))]:.1f} to {rest[int(0.95 * len(rest)) - 1]:.1f} ps,"
             f" next largest {rest[-1]:.1f} ps, largest {gaps[largest]:.1f} ps ({largest})")

    # Read-back tolerance: the driver's own net, driven at the chip's load alone
    spef = build / "signoff/slothbear_ldb/parasitics/SS.spef"
    need(spef.is_file(), f"{spef}: missing")
    capacitance = {}
    net = total = None
    unit = None
    with spef.open() as stream:
        for line in stream:
            if unit is None and line.startswith("*C_UNIT"):
                scale = {"PF": 1e3, "FF": 1.0}
                parts = line.split()
                need(parts[2].upper() in scale, f"{spef}: unit {parts[2]}")
                unit = float(parts[1]) * scale[parts[2].upper()]
            elif line.startswith("*D_NET"):
                parts = line.split()
                net, total = parts[1], float(parts[2])
            elif line.startswith("*P ") and net is not None:
                parts = line.split()
                if parts[2] == "O" and parts[1] in outputs:
                    capacitance[parts[1]] = total * unit
    need(unit is not None and capacitance, f"{spef}: no output net read")
    widest = max(capacitance, key=capacitance.get)
    emit("largest own capacitance of an output net, SS", f"{capacitance[widest]:.2f} fF ({widest})")
    emit("steepest clock to output at the SDC load, SS",
         f"{steepest[0]:.2f} ps per fF ({steepest[1]} {steepest[2]} at {steepest[3]:g} fF)")
    emit("read-back tolerance from these, late derate 5%", f"{capacitance[widest] * steepest[0] * 1.05:.1f} ps")


def readback_differences(build):
    section("1.4 Read-back differences")
    path = build / "checks/handoff_readback.out"
    rows = {}
    pattern = re.compile(r"^(SS|TT|FF)\s+(.+?)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
    for line in text(path).splitlines():
        match = pattern.match(line)
        if match:
            rows.setdefault(match.group(1), []).append(match.groups())
    verdict = re.search(r"^CHECK handoff_readback (PASS|FAIL) (\S+)ps (\S+)ps", text(path), re.M)
    need(verdict, f"{path}: no verdict line")
    limit = number(verdict.group(3), path)
    for corner, _ in CORNERS:
        need(corner in rows, f"{path}: no row of corner {corner}")
        worst = {}
        for kind, column in (("setup", 3), ("hold", 4), ("clock to output", 5), ("early clock to output", 6)):
            values = [(number(row[column], path), row) for row in rows[corner] if row[column] != "-"]
            need(values, f"{path}: no {kind} figure at {corner}")
            worst[kind] = max(values, key=lambda item: item[0])
        summary = text(build / f"checks/handoff_readback/{corner}_summary.txt")
        corner_worst = re.search(rf"^WORST {corner} (\S+) (\d+)$", summary, re.M)
        need(corner_worst, f"checks/handoff_readback/{corner}_summary.txt: no WORST line")
        passed = number(corner_worst.group(1), "summary") <= limit and corner_worst.group(2) == "0"
        output = worst["clock to output"][1][7]
        early_output = worst["early clock to output"][1][7]
        emit(f"read-back {corner} setup, hold, late and early clock to output",
             f"{worst['setup'][0]:.2f} ps, {worst['hold'][0]:.2f} ps,",
             f"{worst['clock to output'][0]:.2f} ps ({output}),",
             f"{worst['early clock to output'][0]:.2f} ps ({early_output}), {'PASS' if passed else 'FAIL'}")
    emit("read-back verdict", verdict.group(0))


# ==========================================================================
# 2. Pins and port budgets
# ==========================================================================

PIN_GROUPS = (
    ("core_* issue port, core_freeze, desc_*", r"^(core_(?!clk$)|desc_)"),
    ("res0_*", r"^res0_"),
    ("res1_*", r"^res1_"),
    ("mem_ret1_data", r"^mem_ret1_data"),
    ("mem_ret0_data", r"^mem_ret0_data"),
    ("mem_retC valid, tag and ready", r"^mem_ret[01]_(valid|tag|ready)"),
    ("mem_req0_*, mem_req1_*", r"^mem_req[01]_"),
    ("core_clk", r"^core_clk$"),
    ("s_axil_*, axil_clk_phase", r"^(s_axil_|axil_clk_phase$)"),
    ("scan_en, scan_in, scan_out", r"^scan_"),
)


def layout_table(work):
    rows = [line.split("\t") for line in text(work / "layout.tsv").splitlines()]
    table = {"pin": [], "macro": [], "strap": []}
    for row in rows:
        if row[0] in ("die", "core", "dbu"):
            table[row[0]] = [number(value, "layout.tsv") for value in row[1:]]
        else:
            need(row[0] in table, f"layout.tsv: unparsed line {row}")
            table[row[0]].append(row)
    for key in ("die", "core", "dbu", "pin", "macro", "strap"):
        need(table.get(key), f"layout.tsv: no {key}")
    return table


def pin_map(layout):
    section("2.1 Pin map, final database")
    die = layout["die"]
    emit("die", f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    macros = layout["macro"]
    emit("macro tier", f"y = {min(float(row[4]) for row in macros):.1f} to {max(float(row[6]) for row in macros):.1f} um",
         f"({len(macros)} macros)")
    grouped = {}
    for row in layout["pin"]:
        name, layer = row[1], row[2]
        x_low, y_low, x_high, y_high = (float(value) for value in row[3:7])
        edges = [edge for edge, touches in (("West", x_low <= die[0]), ("East", x_high >= die[2]),
                                            ("South", y_low <= die[1]), ("North", y_high >= die[3])) if touches]
        need(len(edges) == 1, f"pin {name} touches edges {edges}")
        position = (y_low + y_high) / 2 if edges[0] in ("West", "East") else (x_low + x_high) / 2
        groups = [label for label, pattern in PIN_GROUPS if re.match(pattern, name)]
        need(len(groups) == 1, f"pin {name} falls in groups {groups}")
        grouped.setdefault(groups[0], []).append((name, edges[0], layer, position))
    for label, _ in PIN_GROUPS:
        need(label in grouped, f"no pin of group {label}")
        pins = grouped[label]
        edges = sorted({pin[1] for pin in pins})
        ports = sorted({pin[0] for pin in pins})
        layers = {}
        for pin in pins:
            layers[pin[2]] = layers.get(pin[2], 0) + 1
        axis = "y" if edges[0] in ("West", "East") else "x"
        low = min(pin[3] for pin in pins)
        high = max(pin[3] for pin in pins)
        place = f"{axis} = {low:.1f} um" if len(pins) == 1 else f"{axis} = {low:.1f} to {high:.1f} um"
        layer_text = ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items())) if len(layers) > 1 \
            else next(iter(layers))
        emit(f"pins {label}", "/".join(edges), f"{len(ports)} pins,", f"{layer_text},", place)


PORT_GROUPS = (
    ("core_issue", "in core_rst_n, core_iter, core_loop_*, core_cons*"),
    ("descriptor", "in desc_valid, desc_data"),
    ("mem_return", "in mem_retC_valid, mem_retC_tag, mem_retC_data"),
    ("mem_ready", "in mem_reqC_ready"),
    ("axil_inputs", "in s_axil_* inputs"),
    ("scan_inputs", "in scan_en, scan_in"),
    ("freeze", "out core_freeze"),
    ("results", "out res0_*, res1_*"),
    ("mem_requests", "out mem_reqC_valid, addr, tag, mem_retC_ready"),
    ("axil_outputs", "out s_axil_* outputs"),
    ("other_outputs", "out desc_ready, axil_clk_phase, scan_out"),
)


def port_table(path):
    worst = {}
    groups = {}
    for line in text(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = number(fields[2], path)
        elif fields[0] == "group" and len(fields) == 7:
            groups[(fields[1], fields[4])] = (fields[5], fields[6], fields[2], int(fields[3]))
        else:
            raise Unreadable(f"{path}: unparsed line '{line}'")
    need(set(worst) == {"max", "min"}, f"{path}: no worst slack")
    return worst, groups


def port_budgets(build, work, report):
    section("2.2 Port slack, func mode, sign-off's inputs")
    figures = report_figures(report)
    sessions = {"SS": port_table(work / "ports_SS.tsv"), "FF": port_table(work / "ports_FF.tsv")}
    for corner, side, key in (("SS", "max", "setup"), ("FF", "min", "hold")):
        reported = figures.get(f"{key}_slack_func_{corner}_ns")
        need(reported is not None, f"report.json: no {key}_slack_func_{corner}_ns")
        mine = sessions[corner][0][side]
        need(abs(mine - reported * 1000) < 0.01,
             f"{key} at {corner}: this session reads {mine:.4f} ps, sign-off {reported * 1000:.4f} ps")
        emit(f"worst {key} at {corner}, this session and sign-off", f"{mine:+.1f} ps, {reported * 1000:+.1f} ps")

    # Output slack per port is also in sign-off's own table
    facts = build / "signoff/slothbear_ldb/timing/func/SS/sta.tsv"
    output_slack = {}
    for line in text(facts).splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "max" and fields[2] == "output setup":
            output_slack[fields[5]] = number(fields[4], facts) * 1000
    need(output_slack, f"{facts}: no output slack")

    patterns = {"freeze": r"^core_freeze$", "results": r"^res[01]_", "axil_outputs": r"^s_axil_",
                "mem_requests": r"^(mem_req[01]_(valid|addr|tag)|mem_ret[01]_ready)",
                "other_outputs": r"^(desc_ready|axil_clk_phase|scan_out)"}
    for group, label in PORT_GROUPS:
        setup = sessions["SS"][1].get((group, "max"))
        hold = sessions["FF"][1].get((group, "min"))
        need(setup and hold, f"port group {group}: no session figure")
        values = []
        for figure in (setup, hold):
            values.append(f"{number(figure[0], group):+.1f} ps" if figure[0] != "-" else "no timed path")
        if group in patterns:
            ports = [slack for port, slack in output_slack.items() if re.match(patterns[group], port)]
            need(ports and abs(min(ports) - number(setup[0], group)) < 0.01,
                 f"port group {group}: setup {setup[0]} ps here, {min(ports) if ports else 'none'} in {facts.name}")
        emit(f"port {label} ({setup[3]})", f"setup SS {values[0]}, hold FF {values[1]}")
        emit("  worst setup path", setup[1])
        emit("  worst hold path", hold[1])

    for corner, key in (("SS", "setup"), ("FF", "hold")):
        value = figures.get(f"{key}_slack_shift_{corner}_ns")
        need(value is not None, f"report.json: no {key}_slack_shift_{corner}_ns")
        emit(f"shift mode worst {key} at {corner}", f"{value * 1000:+.1f} ps")


# ==========================================================================
# 3. Clocks
# ==========================================================================

def clock_rows(path, corner):
    arrivals = []
    for line in text(path).splitlines():
        fields = line.split("\t")
        need(len(fields) == 4 and fields[0] == corner, f"{path}: unparsed line '{line}'")
        arrivals.append((fields[1], fields[2], number(fields[3], path)))
    return arrivals


def clock_groups(arrivals):
    groups = {}
    for group, pin, arrival in arrivals:
        keys = [group] if group == "divider" else [group, "all_core_clk"]
        for key in keys:
            groups.setdefault(key, []).append(arrival)
    return {key: (len(values), min(values), max(values)) for key, values in groups.items()}


def clock_tree(build, work):
    section("3.2 Clock insertion and skew")
    summary = build / "checks/clock_tree/summary.txt"
    checked = {}
    for line in text(summary).splitlines()[1:]:
        fields = line.split()
        need(len(fields) == 6, f"{summary}: unparsed line '{line}'")
        checked[(fields[0], fields[1])] = (int(fields[2]), number(fields[3], summary), number(fields[4], summary))
    arrivals = {corner: clock_rows(build / f"checks/clock_tree/{corner}.tsv", corner) for corner in ("SS", "FF")}
    arrivals["TT"] = clock_rows(work / "clock_TT.tsv", "TT")
    measured = {corner: clock_groups(rows) for corner, rows in arrivals.items()}

    # The session of these figures must give the check's own SS figures
    if (work / "clock_SS.tsv").is_file():
        again = clock_groups(clock_rows(work / "clock_SS.tsv", "SS"))
        gap = max(abs(again[key][index] - checked[("SS", key)][index])
                  for key in again for index in (0, 1, 2))
        emit("own session at SS against the check, largest gap", f"{gap:.1f} ps")
        need(gap < 0.05, "the clock session at SS does not give the check's figures")

    names = (("all_core_clk", "all core_clk pins"), ("divider", "flops on axil_clk"),
             ("macros_port0", "bank 0 macros (rclk, wclk)"), ("macros_port1", "bank 1 macros (rclk, wclk)"))
    for key, label in names:
        for corner in ("SS", "TT", "FF"):
            if corner == "TT":
                count, low, high = measured["TT"].get(key, (0, 0, 0))
                source = "own session"
            else:
                need((corner, key) in checked, f"{summary}: no {corner} {key}")
                count, low, high = checked[(corner, key)]
                source = "checks/clock_tree"
            need(count > 0, f"clock group {key} at {corner}: no sink")
            emit(f"clock {label} {corner}", f"{count} pins, {low:.1f} to {high:.1f} ps, skew {high - low:.1f} ps ({source})")

    for corner in ("SS", "TT", "FF"):
        leads = []
        for port in (0, 1):
            capture = [arrival for group, pin, arrival in arrivals[corner]
                       if pin.startswith(f"u_readout{port}.capture_line_q")]
            macros = [arrival for group, pin, arrival in arrivals[corner] if group == f"macros_port{port}"]
            need(capture and macros, f"clock arrivals at {corner}: no capture register or macro of port {port}")
            leads.append(f"bank {port} {statistics.mean(capture) - statistics.mean(macros):.1f} ps")
        emit(f"macro lead on the capture registers, {corner}", ", ".join(leads), "(mean against mean, negative: macros later)")


# ==========================================================================
# 4 and 5. Power
# ==========================================================================

def report_figures(report):
    figures = report.get("figures")
    need(isinstance(figures, dict), "report.json: no figures")
    return figures


def idle_power(build):
    path = build / "checks/idle_power.out"
    body = text(path)
    found = {}
    for run in ("held_idle", "held_workload", "toggling_idle", "toggling_workload"):
        match = re.search(rf"^{run}: POWER standard_cells_mw (\S+)$", body, re.M)
        need(match, f"{path}: no power of {run}")
        found[run] = number(match.group(1), path)
    verdict = re.search(r"^CHECK idle_power (PASS|FAIL) (\S+)", body, re.M)
    need(verdict, f"{path}: no verdict line")
    return found, verdict.group(0)


def power(build, report, layout):
    idle, verdict = idle_power(build)
    section("4. Data memory, idle cost of random buses")
    emit("idle standard cells, random less held", f"{idle['toggling_idle'] - idle['held_idle']:.2f} mW")

    section("5. Power")
    straps = {}
    for row in layout["strap"]:
        x_low, y_low, x_high, y_high = (float(value) for value in row[3:7])
        straps.setdefault(row[1], {}).setdefault(round((x_low + x_high) / 2, 3), []).append((x_high - x_low, y_low, y_high))
    need(set(straps) == {"VDD", "VSS"}, f"M7 straps on nets {sorted(straps)}")
    core = layout["core"]
    for net in ("VDD", "VSS"):
        centres = sorted(straps[net])
        widths = {round(piece[0], 3) for pieces in straps[net].values() for piece in pieces}
        spans = [(min(piece[1] for piece in pieces), max(piece[2] for piece in pieces)) for pieces in straps[net].values()]
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        full = all(low <= core[1] + 0.01 and high >= core[3] - 0.01 for low, high in spans)
        emit(f"M7 {net} straps", f"{len(centres)} of {'/'.join(str(width) for width in sorted(widths))} um,",
             f"x = {centres[0]:.3f} to {centres[-1]:.3f} um, pitch {'/'.join(str(p) for p in sorted(pitches))} um,",
             "full core height" if full else "not over the full core height")
    offsets = {round(min(x - v for v in straps["VSS"] if v < x), 3) for x in straps["VDD"]}
    emit("VDD strap east of the VSS strap", "/".join(f"{offset} um" for offset in sorted(offsets)))

    ir = build / "signoff/slothbear_ldb/ir"
    dbu = layout["dbu"][0]
    for net in ("VDD", "VSS"):
        script = text(ir / f"{net}.tcl")
        listed = re.search(r"^set ::so::sources \[list (.*)\]$", script, re.M)
        need(listed, f"{ir / net}.tcl: no feed points")
        boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', listed.group(1))
        need(boxes, f"{ir / net}.tcl: feed points not parsed")
        layers = {box[0] for box in boxes}
        xs = sorted({round((int(box[1]) + int(box[3])) / 2 / dbu, 3) for box in boxes})
        ys = sorted({round((int(box[2]) + int(box[4])) / 2 / dbu, 3) for box in boxes})
        unfed = [x for x in straps[net] if x not in xs]
        emit(f"feed points {net}", f"{len(boxes)} on {len(xs)} straps of {len(straps[net])} ({'/'.join(sorted(layers))}),",
             f"y = {ys[0]:.2f} um and every {'/'.join(str(round(b - a, 3)) for b in ys[1:2] for a in ys[:1])} um,",
             "unfed straps at x = " + (", ".join(f"{x:.2f}" for x in unfed) if unfed else "none"))

    drops = {}
    for item in report["checks"].get("ir", {}).get("items", []):
        match = re.match(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV", item.get("text", ""))
        if item.get("name", "").startswith("drop/") and match:
            drops[item["name"][5:]] = match.groups()
    need(set(drops) == {"VDD", "VSS"}, "report.json: no IR drop of VDD and VSS")
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", text(ir / "VDD.log"), re.M)
    need(supply, f"{ir}/VDD.log: no supply voltage")
    for net in ("VDD", "VSS"):
        emit(f"static IR drop {net}", f"{drops[net][2]} mV, {float(drops[net][0]):.2f}% of {number(supply.group(1), 'VDD.log'):.2f} V",
             f"(limit {drops[net][1]}%)")

    figures = report_figures(report)
    for key in ("power_mw", "macro_power_mw"):
        need(key in figures, f"report.json: no {key}")
    instances = build / "signoff/slothbear_ldb/power/instances.tsv"
    own = []
    for line in text(instances).splitlines()[1:]:
        fields = line.split("\t")
        need(len(fields) == 6, f"{instances}: unparsed line '{line}'")
        if fields[1] == "fakeregfile_64x64":
            own.append(number(fields[5], instances) * 1000)
    need(len(own) == MACRO_COUNT, f"{instances}: {len(own)} macros, expected {MACRO_COUNT}")
    total = figures["power_mw"]
    macros = figures["macro_power_mw"]
    added = macros - sum(own)
    emit("standard cells at the workload (sign-off)", f"{total - macros:.1f} mW")
    emit("macros, own Liberty view", f"{sum(own):.1f} mW, {sum(own) / MACRO_COUNT:.2f} mW each")
    emit("macros, added by sign-off", f"{added:.1f} mW, {added / MACRO_COUNT:.2f} mW each")
    emit("block at the workload", f"{total:.1f} mW, {macros:.1f} mW of it in the macros, {macros / MACRO_COUNT:.2f} mW each")
    spread = re.search(r'^set ::so::watts \[list (.*)\]$', text(ir / "VDD.tcl"), re.M)
    need(spread, f"{ir}/VDD.tcl: no instance power")
    watts = re.findall(r'"([^"]+)" "([^"]+)"', spread.group(1))
    spread_total = sum(float(value) for _, value in watts) * 1000
    spread_macros = [float(value) * 1000 for name, value in watts if name.endswith("u_macro")]
    need(len(spread_macros) == MACRO_COUNT, f"{ir}/VDD.tcl: {len(spread_macros)} macros")
    emit("power spread in the IR-drop check", f"{spread_total:.1f} mW, {statistics.mean(spread_macros):.2f} mW in each macro")
    emit("idle standard cells, buses held",
         f"{idle['held_idle']:.2f} mW, {100 * idle['held_idle'] / idle['held_workload']:.1f}% of {idle['held_workload']:.2f} mW")
    emit("idle standard cells, buses random",
         f"{idle['toggling_idle']:.2f} mW, {100 * idle['toggling_idle'] / idle['toggling_workload']:.1f}% of {idle['toggling_workload']:.2f} mW")
    emit("idle power check", verdict)


# ==========================================================================
# 6. Scan
# ==========================================================================

def scan(build):
    section("6. Scan chains")
    path = build / "slothbear_ldb/scan_chains.txt"
    chains = {}
    for line in text(path).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        need(len(fields) == 4 and fields[0].isdigit(), f"{path}: unparsed line '{line}'")
        chain = chains.setdefault(int(fields[0]), [0, 0])
        if fields[3].startswith("SDF"):
            chain[0] += 1
        elif fields[3].startswith("DLL"):
            chain[1] += 1
        else:
            raise Unreadable(f"{path}: cell {fields[3]} is neither a scan flop nor a lockup latch")
    shifted = build / "checks/scan_shift.out"
    body = text(shifted)
    need(re.search(r"^CHECK scan_shift PASS ", body, re.M), f"{shifted}: the scan shift check did not pass")
    for number_of, (flops, latches) in sorted(chains.items()):
        line = re.search(rf"^chain\s+{number_of}\s+(\d+) flops\s+shifts \d+ bits end to end(, inverted)?", body, re.M)
        need(line and int(line.group(1)) == flops, f"{shifted}: chain {number_of} disagrees with the chain list")
        inverted = flops % 2 == 1
        need(inverted == bool(line.group(2)), f"chain {number_of}: polarity disagrees with the scan shift check")
        emit(f"chain {number_of}", f"{flops} flops, {latches} lockup latches, {'inverted' if inverted else 'as sent'}")
    emit("chains, scan flops, lockup latches",
         f"{len(chains)}, {sum(c[0] for c in chains.values())}, {sum(c[1] for c in chains.values())}")


# ==========================================================================
# Design review watch items
# ==========================================================================

def watch_items(build):
    section("Design review watch items")
    facts = build / "signoff/slothbear_ldb/timing/func/SS/sta.tsv"
    freeze = {}
    for line in text(facts).splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup" and \
                re.match(r"^(advance_ro[01]_q|u_presence\.(freeze_q|hold_valid_q))\$[^/]*/D$", fields[5]):
            freeze[register_name(fields[5])] = (number(fields[4], facts) * 1000, fields[6])
    need(len(freeze) == 4, f"{facts}: {len(freeze)} freeze decision registers, expected 4")
    worst = min(freeze, key=lambda name: freeze[name][0])
    emit("freeze decision setup slack, func SS", f"{freeze[worst][0]:+.1f} ps at {worst} from {freeze[worst][1]}")
    for name in sorted(freeze):
        emit(f"  endpoint {name}", f"{freeze[name][0]:+.1f} ps")

    path = build / "checks/hold_buffers.out"
    body = text(path)
    area = re.search(r"^hold_area_um2\s+(\S+)$", body, re.M)
    cells = re.search(r"^hold buffers\s+(\d+)$", body, re.M)
    total = re.search(r"^cell_area_um2\s+(\S+)$", body, re.M)
    verdict = re.search(r"^CHECK hold_buffers (PASS|FAIL) (\S+)%", body, re.M)
    need(area and cells and total and verdict, f"{path}: figures not found")
    emit("hold buffers", f"{verdict.group(2)}%, {cells.group(1)} cells, {area.group(1)} of {total.group(1)} um2 ({verdict.group(1)})")

    path = build / "checks/clock_tree.out"
    body = text(path)
    insertion = re.search(r"^CHECK clock_insertion (PASS|FAIL) (\d+)ps 350ps \(divider (\d+)ps 420ps\)", body, re.M)
    skew = re.search(r"^CHECK clock_skew (PASS|FAIL) (\d+)ps", body, re.M)
    need(insertion and skew, f"{path}: no verdict lines")
    emit("clock insertion, SS", f"{insertion.group(2)} ps ({insertion.group(3)} ps behind the divider), skew {skew.group(2)} ps",
         f"({insertion.group(1)}, {skew.group(1)})")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: integration_figures.py BUILD WORK")
    build, work = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        report = json.loads(text(build / "signoff/slothbear_ldb/report.json"))
        layout = layout_table(work)
        section("Build")
        database = build / "slothbear_ldb/final.odb"
        written = datetime.fromtimestamp(database.stat().st_mtime, timezone.utc)
        emit("build folder", build.resolve())
        emit("final database written", written.strftime("%Y-%m-%d %H:%M UTC"))
        need(report.get("verdict") in ("PASS", "FAIL"), "report.json: no verdict")
        emit("sign-off verdict", report["verdict"])
        abstract_size(build)
        reference_arrivals(build)
        timing_model(build)
        readback_differences(build)
        pin_map(layout)
        port_budgets(build, work, report)
        clock_tree(build, work)
        power(build, report, layout)
        scan(build)
        watch_items(build)
    except (Unreadable, json.JSONDecodeError, OSError) as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        sys.exit(1)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
