#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Clock insertion delay and skew at both corners
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."
source checks/common/common.sh

out=$check_out/clock_tree
mkdir -p "$out"
rm -f "$out"/*.tsv "$out"/summary.txt
database=$(pick_database "${1:-}") || { echo "CHECK clock_insertion FAIL unread 350ps"; echo "CHECK clock_skew FAIL unread 80ps"; exit 1; }

# One session a corner, as sign-off times them
for corner in SS FF; do
    CHECK_DATABASE=$database CHECK_CORNER=$corner CHECK_TABLE=$out/$corner.tsv \
        openroad -no_init -no_splash -exit checks/clock_tree/clock_tree.tcl >"$out/$corner.log" 2>&1 &
done
failed=0
for job in $(jobs -p); do
    wait "$job" || failed=1
done
for corner in SS FF; do
    grep -E '^(note|parasitics|corner|unclocked)' "$out/$corner.log" || true
    if grep -q 'spef line .* not found' "$out/$corner.log"; then
        echo "corner $corner: SPEF names not found in the database"
        failed=1
    fi
done
if [ "$failed" -ne 0 ] || [ ! -s "$out/SS.tsv" ] || [ ! -s "$out/FF.tsv" ]; then
    tail -n 5 "$out"/SS.log "$out"/FF.log
    echo "CHECK clock_insertion FAIL unread 350ps"
    echo "CHECK clock_skew FAIL unread 80ps"
    exit 1
fi

# Latest rising arrival (with the SDC's derates) by group and corner. Skew is
# the spread of those arrivals over a group, and over every core_clk sink.
awk -F'\t' '
    function track(key, value) {
        if (!(key in low) || value < low[key]) low[key] = value
        if (!(key in high) || value > high[key]) high[key] = value
        count[key]++
    }
    {
        track($1 "\t" $2, $4)
        if ($2 != "divider") track($1 "\tall_core_clk", $4)
    }
    END {
        for (key in count) {
            split(key, part, "\t")
            printf "%-6s %-26s %6d %10.1f %10.1f %8.1f\n", part[1], part[2], count[key], low[key], high[key], high[key] - low[key]
        }
    }' "$out/SS.tsv" "$out/FF.tsv" | sort >"$out/groups.txt"

awk '
    $2 ~ /^unknown/ { bad = bad " " $2 }
    $2 == "divider" { if ($5 > divider) divider = $5; if ($6 > skew) skew = $6; next }
    { if ($5 > insertion) insertion = $5; if ($6 > skew) skew = $6 }
    END {
        if (bad != "") print "note: sinks behind an unrecognised clock driver:" bad
        printf "CHECK clock_insertion %s %.0fps 350ps (divider %.0fps 420ps)\n", (insertion <= 350 && divider <= 420 && bad == "") ? "PASS" : "FAIL", insertion, divider
        printf "CHECK clock_skew %s %.0fps 80ps\n", (skew <= 80 && bad == "") ? "PASS" : "FAIL", skew
    }' "$out/groups.txt" >"$out/verdict.txt"
{
    printf '%-6s %-26s %6s %10s %10s %8s\n' corner group sinks min_ps max_ps skew_ps
    cat "$out/groups.txt"
} >"$out/summary.txt"

echo "arrival: latest rising edge at each flop, latch and macro clock pin, propagated, with the SDC's derates"
echo "skew: spread of those arrivals over a group, and over every core_clk sink (all_core_clk)"
cat "$out/summary.txt"
grep -v '^CHECK' "$out/verdict.txt" || true
echo "database: $database"
status=0
verdict clock_insertion 350ps "$out/verdict.txt" || status=1
verdict clock_skew 80ps "$out/verdict.txt" || status=1
exit $status
