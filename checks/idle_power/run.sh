#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Idle standard-cell power against the workload's
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."
source checks/common/common.sh

out=$check_out/idle_power
mkdir -p "$out"
rm -f "$out"/*.vcd "$out"/power_*.log "$out"/verdict.txt
fail() {
    echo "$1"
    echo "CHECK idle_power FAIL unread 15%"
    exit 1
}

# Judged cases, both by default
declare -A case_labels=([held]="buses held while invalid" [toggling]="buses toggling while invalid")
read -ra judged <<<"${IDLE_POWER_CASES:-held toggling}"
[ ${#judged[@]} -gt 0 ] || fail "IDLE_POWER_CASES names no case"
for case in "${judged[@]}"; do
    [ -n "${case_labels[$case]:-}" ] || fail "IDLE_POWER_CASES names '$case', which is neither held nor toggling"
done

database=$(pick_database "${1:-}") || fail "no database"
estimate=""
if [ "$database" != "$final_database" ]; then
    estimate=" (estimate: not the final netlist)"
fi

# Netlist and cell models
CHECK_DATABASE=$database CHECK_NETLIST=$out/netlist.v \
    openroad -no_init -no_splash -exit checks/common/netlist.tcl >"$out/netlist.log" 2>&1 \
    || fail "netlist not written, see $out/netlist.log"
checks/common/cell_models.sh "$out/cells.v" || fail "cell models not built"

# The bench on the netlist, with the dump module as a second top. Tracing
# stays off in the bench and the model, because Verilator 5.046 stops with
# an internal error in V3Localize once a signal of the bench's forks is
# traced. A scope is traced only where its instance is, so the gates sit
# one level down in a wrapper of the top's name, and are not inlined. The
# wrapper passes every port through an XOR with a bit that is 0 at run
# time, so that no traced port is an alias of a bench signal.
sed 's/^module slothbear_ldb (/module slothbear_ldb_gates (/' "$out/netlist.v" >"$out/gates.v"
awk '/^module slothbear_ldb \(/ { header = 1 }
     header { print; if (/\);$/) { header = 0; body = 1 }; next }
     body && $1 ~ /^(input|output)$/ {
         print
         name = $NF; sub(/;$/, "", name)
         width = 1
         if (NF == 3 && match($2, /^\[[0-9]+:0\]$/)) { width = substr($2, 2, index($2, ":") - 2) + 1 }
         direction[name] = $1; size[name] = width; names[++count] = name
         next }
     body && /^ *(wire|[A-Za-z0-9_]+_ASAP7_|fakeregfile)/ { exit }
     END {
         print "  reg flip;"
         print "  initial flip = $test$plusargs(\"power_wrapper_flip\");"
         for (i = 1; i <= count; i++) {
             name = names[i]
             printf "  wire [%d:0] gates_%s;\n", size[name] - 1, name
             if (direction[name] == "input") printf "  assign gates_%s = %s ^ {%d{flip}};\n", name, name, size[name]
             else printf "  assign %s = gates_%s ^ {%d{flip}};\n", name, name, size[name]
         }
         print "  slothbear_ldb_gates gates ("
         for (i = 1; i <= count; i++) printf "    .%s(gates_%s)%s\n", names[i], names[i], i < count ? "," : ""
         print "  );"
         print "endmodule"
     }' "$out/netlist.v" >"$out/wrapper.v"
grep -q 'input core_clk;' "$out/wrapper.v" || fail "no port declarations found in $out/netlist.v"
cat >"$out/trace.vlt" <<VLT
\`verilator_config
no_inline -module "slothbear_ldb"
no_inline -module "slothbear_ldb_gates"
tracing_off -file "*tb/*"
tracing_off -file "*model/*"
tracing_off -file "*checks/idle_power/power_top.sv"
VLT
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -j 4 --trace-vcd --trace-underscore \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP \
    --x-initial unique --x-assign unique -O1 --Mdir "$out/obj" -o bench -I. -Itb \
    "$out/trace.vlt" "$out/wrapper.v" "$out/gates.v" -v "$out/cells.v" rtl/sim/fakeregfile_64x64.sv \
    $(cat tb/files.f) checks/idle_power/power_top.sv >"$out/build.log" 2>&1 \
    || { grep -m 5 '%Error' "$out/build.log"; fail "bench build failed, see $out/build.log"; }

# Both cases are always run and measured. In the held case the core and the
# data memory hold their data and tags while valid is low, the condition
# that release 1.0's integration notes state for the idle figure. In the
# toggling case those buses change at random while invalid.
cases=(held toggling)
declare -A case_args=([held]=+hold_idle_data [toggling]=)

# Each run once to pass and to give its window, then again to dump it
for case in "${cases[@]}"; do
    for run in idle workload; do
        name=${case}_$run
        "$out/obj/bench" +verilator+seed+1 "+test=$run" ${case_args[$case]} +period_ns=1.25 >"$out/$name.log" 2>&1 || true
        grep -qx 'BENCH PASS' "$out/$name.log" && ! grep -q 'BENCH FAIL' "$out/$name.log" \
            || { grep -m 5 'FAIL\|Error' "$out/$name.log"; fail "run $name fails on the netlist, see $out/$name.log"; }
        from=$(awk -v key="${run}_start_ns" '$1 == "FIGURE" && $2 == key { print $3 }' "$out/$name.log")
        to=$(awk -v key="${run}_end_ns" '$1 == "FIGURE" && $2 == key { print $3 }' "$out/$name.log")
        [[ $from =~ ^[0-9]+$ && $to =~ ^[0-9]+$ && $to -gt $from ]] || fail "run $name gives no window ('$from' to '$to')"
        "$out/obj/bench" +verilator+seed+1 "+test=$run" ${case_args[$case]} +period_ns=1.25 \
            "+power_file=$out/$name.vcd" "+power_from_ns=$from" "+power_to_ns=$to" >"$out/$name.dump.log" 2>&1 || true
        grep -q '^POWER WINDOW' "$out/$name.dump.log" && [ -s "$out/$name.vcd" ] || fail "run $name wrote no activity"
        echo "run $name: passes on the netlist, window $from to $to ns"
    done
done

# Power at the typical corner, one session a run
scope=slothbear_ldb_tb/dut/gates
grep -q 'scope module gates ' "$out/held_idle.vcd" || fail "no gates scope in $out/held_idle.vcd"
names=(held_idle held_workload toggling_idle toggling_workload)
for name in "${names[@]}"; do
    CHECK_DATABASE=$database CHECK_ACTIVITY=$out/$name.vcd CHECK_REPORT=$out/$name.power.rpt CHECK_SCOPE=$scope \
        openroad -no_init -no_splash -exit checks/idle_power/power.tcl >"$out/power_$name.log" 2>&1 &
done
failed=0
for job in $(jobs -p); do
    wait "$job" || failed=1
done
for name in "${names[@]}"; do
    grep -E '^(note|parasitics|leaf pins|Annotated|POWER)' "$out/power_$name.log" | sed "s/^/$name: /" || true
done
[ "$failed" -eq 0 ] || { tail -n 5 "$out"/power_*.log; fail "power sessions failed"; }

# The dump must give the activity of 95% of the leaf pins, as sign-off asks
for name in "${names[@]}"; do
    awk '/^Annotated [0-9]+ pin activities/ { annotated = $2 } /^leaf pins / { pins = $3 }
         END { if (pins > 0 && annotated >= 0.95 * pins) exit 0
               printf "%s: %d of %d leaf pins annotated from the dump\n", FILENAME, annotated, pins; exit 1 }' \
        "$out/power_$name.log" || fail "too few pins annotated"
done
for name in "${names[@]}"; do
    figure=$(awk '$1 == "POWER" { print $3 }' "$out/power_$name.log")
    [ -n "$figure" ] || fail "no power figure for $name"
    declare "power_$name=$figure"
done

echo "database: $database"
: >"$out/verdict.txt"
for case in "${cases[@]}"; do
    idle=power_${case}_idle
    workload=power_${case}_workload
    judge=0
    [[ " ${judged[*]} " == *" $case "* ]] && judge=1
    awk -v idle="${!idle}" -v workload="${!workload}" -v label="${case_labels[$case]}" -v judge="$judge" \
        -v note="$estimate" 'BEGIN {
        if (workload <= 0) { printf "%s: workload power is zero\n", label; exit }
        share = 100 * idle / workload
        printf "standard cells without the macros, %s: idle %.4f mW, workload %.4f mW, %.1f%%%s%s\n",
            label, idle, workload, share, judge ? "" : " (measured, not judged)", note
        if (judge) printf "CHECK idle_power %s %.1f%% 15%% %s%s\n", share <= 15 ? "PASS" : "FAIL", share, label, note
    }' >>"$out/verdict.txt"
done
grep -v '^CHECK' "$out/verdict.txt" || true
rm -f "$out"/*.vcd

status=0
for case in "${judged[@]}"; do
    verdict idle_power 15% "$out/verdict.txt" "${case_labels[$case]}" || status=1
done
exit $status
