#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Worst consume-to-result latency over the bench runs
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."
source checks/common/common.sh

out=$check_out/latency
mkdir -p "$out"
limit=6

# Runs as design.json lists them
runs=$(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
[ -n "$runs" ] || { echo "no bench runs in design.json"; echo "CHECK latency FAIL unread $limit"; exit 1; }

# A folder of logs by argument, else the newer of the testbench's own logs
# and sign-off's
own=${1:-build/tb}
signoff=$signoff_dir/bench
logs=()
source=$own
if [ $# -eq 0 ] && [ -f "$signoff/run.test=workload.log" ] && [ "$signoff/run.test=workload.log" -nt "$own/workload.log" ]; then
    source=$signoff
fi
for run in $runs; do
    if [ "$source" = "$signoff" ]; then
        logs+=("$signoff/run.test=$run.log")
    else
        logs+=("$own/$run.log")
    fi
done

worst=-1
failed=0
: >"$out/latency.txt"
for log in "${logs[@]}"; do
    if [ ! -f "$log" ]; then
        echo "missing log $log"
        failed=1
        continue
    fi
    if ! grep -qx 'BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
        echo "run did not pass: $log"
        failed=1
    fi
    figure=$(grep '^FIGURE present_latency_cycles' "$log" | awk '{print $3}' | tail -n 1)
    if [ -z "$figure" ]; then
        printf '%-48s %s\n' "$log" "no consume" | tee -a "$out/latency.txt"
        continue
    fi
    [[ $figure =~ ^[0-9]+$ ]] || { echo "unparsed figure '$figure' in $log"; failed=1; continue; }
    printf '%-48s %s\n' "$log" "$figure" | tee -a "$out/latency.txt"
    [ "$figure" -gt "$worst" ] && worst=$figure
done

if [ "$failed" -ne 0 ] || [ "$worst" -lt 0 ]; then
    echo "CHECK latency FAIL unread $limit"
    exit 1
fi
verdict=PASS
[ "$worst" -le "$limit" ] || verdict=FAIL
echo "CHECK latency $verdict $worst $limit (cycles, worst present line over ${#logs[@]} runs)"
[ "$verdict" = PASS ]
