#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Hand-off views read back against flat timing
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."
source checks/common/common.sh

out=$check_out/handoff_readback
mkdir -p "$out"
rm -f "$out"/*.tsv "$out"/*.log "$out"/*.txt "$out"/*.v
limit=6.0
fail() {
    echo "$1"
    echo "CHECK handoff_readback FAIL unread ${limit}ps"
    exit 1
}

# Inputs
database=$(pick_database "${1:-}") || fail "no database"
handoff=${CHECK_HANDOFF:-$build_dir/handoff}
parasitics=${CHECK_PARASITICS:-$signoff_dir/parasitics}
pairs=${CHECK_CORNERS:-SS=slow TT=typical FF=fast}
lef=$handoff/slothbear_ldb.lef
gds=$handoff/slothbear_ldb.gds
for file in "$lef" "$gds"; do
    [ -s "$file" ] || fail "missing $file"
done
for pair in $pairs; do
    corner=${pair%%=*}
    view=${pair#*=}
    for file in "$parasitics/$corner.spef" "$handoff/slothbear_ldb_${view}_late.lib" "$handoff/slothbear_ldb_${view}_early.lib" \
        "$handoff/func_$view.sdc"; do
        [ -s "$file" ] || fail "missing $file"
    done
done

# ==========================================================================
# Abstract and layout
# ==========================================================================

CHECK_DATABASE=$database CHECK_LEF=$lef \
    openroad -no_init -no_splash -exit checks/handoff_readback/abstract.tcl >"$out/abstract.log" 2>&1 \
    || { tail -n 5 "$out/abstract.log"; fail "abstract not read"; }
grep -E '^(pins_checked|supply_layers|obstructions|lef_um|problem:)' "$out/abstract.log" || true
abstract=$(grep -E '^ABSTRACT (PASS|FAIL) ' "$out/abstract.log" | tail -n 1)
[ -n "$abstract" ] || fail "no abstract verdict in $out/abstract.log"

python3 - "$gds" >"$out/gds.txt" <<'PYTHON' || fail "GDS not read"
import sys
import klayout.db

layout = klayout.db.Layout()
layout.read(sys.argv[1])
box = layout.top_cell().dbbox()
print(f"gds_um           {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
PYTHON
cat "$out/gds.txt"
read -r lef_width lef_height < <(awk '/^lef_um/ { print $2, $3 }' "$out/abstract.log")
outline=$(awk -v width="$lef_width" -v height="$lef_height" '
    /^gds_um/ {
        same = $2 == 0 && $3 == 0 && ($4 - width) ^ 2 < 1e-6 && ($5 - height) ^ 2 < 1e-6
        printf "%s %.3f x %.3f um\n", same ? "PASS" : "FAIL", $4 - $2, $5 - $3
    }' "$out/gds.txt")
[ -n "$outline" ] || fail "GDS size not read"

# ==========================================================================
# Port timing, model against flat
# ==========================================================================

# Both sides of a corner run at once, each in a session of its own
for pair in $pairs; do
    corner=${pair%%=*}
    view=${pair#*=}
    CHECK_SIDE=flat CHECK_CORNER=$corner CHECK_DATABASE=$database CHECK_SPEF=$parasitics/$corner.spef \
        CHECK_SDC=$handoff/func_$view.sdc CHECK_TABLE=$out/${corner}_flat.tsv \
        openroad -no_init -no_splash -exit checks/handoff_readback/timing.tcl >"$out/${corner}_flat.log" 2>&1 &
    flat=$!
    CHECK_SIDE=model CHECK_LEF=$lef CHECK_MODEL_LATE=$handoff/slothbear_ldb_${view}_late.lib \
        CHECK_MODEL_EARLY=$handoff/slothbear_ldb_${view}_early.lib \
        CHECK_SDC=$handoff/func_$view.sdc CHECK_TABLE=$out/${corner}_model.tsv CHECK_WRAPPER=$out/${corner}_wrapper.v \
        openroad -no_init -no_splash -exit checks/handoff_readback/timing.tcl >"$out/${corner}_model.log" 2>&1 \
        || { tail -n 5 "$out/${corner}_model.log"; wait $flat || true; fail "$corner: model not timed"; }
    wait $flat || { tail -n 5 "$out/${corner}_flat.log"; fail "$corner: flat block not timed"; }
    for side in flat model; do
        [ -s "$out/${corner}_$side.tsv" ] || fail "$corner: no $side figures"
        if grep -q 'spef line .* not found\|\[ERROR' "$out/${corner}_$side.log"; then
            grep -m 3 'spef line .* not found\|\[ERROR' "$out/${corner}_$side.log"
            fail "$corner: errors in the $side session"
        fi
    done
done

# Difference of the model from flat timing for each port and figure
for pair in $pairs; do
    corner=${pair%%=*}
    awk -F'\t' -v corner="$corner" '
        function group(port, input) {
            if (input) {
                if (port ~ /^mem_req[01]_ready$/) return "mem_req_ready in"
                if (port ~ /^mem_ret[01]_/) return substr(port, 1, 9) " in"
                if (port ~ /^(core|desc)_/) return substr(port, 1, 5) " in"
                if (port ~ /^s_axil_/) return "s_axil_ in"
                if (port ~ /^scan_/) return "scan_ in"
            } else {
                if (port ~ /^(core_freeze|desc_ready|axil_clk_phase)$/) return port " out"
                if (port ~ /^mem_ret[01]_ready$/) return "mem_ret_ready out"
                if (port ~ /^mem_req[01]_/) return substr(port, 1, 9) " out"
                if (port ~ /^res[01]_/) return substr(port, 1, 5) " out"
                if (port ~ /^s_axil_/) return "s_axil_ out"
                if (port ~ /^scan_/) return "scan_ out"
            }
            return input ? "other in" : "other out"
        }
        NF != 3 || $3 !~ /^-?[0-9]+\.[0-9]+$/ { printf "unparsed: %s line %d: %s\n", FILENAME, FNR, $0; bad++; next }
        FNR == NR { flat[$1 "\t" $2] = $3; next }
        { model[$1 "\t" $2] = $3 }
        END {
            for (key in flat) keys[key] = 1
            for (key in model) keys[key] = 1
            for (key in keys) {
                split(key, part, "\t")
                kind = substr(part[2], 1, index(part[2], "_") - 1)
                name = group(part[1], kind == "setup" || kind == "hold")
                if (!(key in flat) || !(key in model)) {
                    printf "unmatched: %s %s only in the %s\n", part[1], part[2], key in flat ? "flat timing" : "model"
                    bad++
                    continue
                }
                gap = model[key] - flat[key]
                gap = gap < 0 ? -gap : gap
                if (!((name, part[1]) in ports)) { ports[name, part[1]] = 1; count[name]++ }
                if (!((name, kind) in worst) || gap > worst[name, kind]) worst[name, kind] = gap
                if (!(name in largest) || gap > largest[name]) { largest[name] = gap; at[name] = part[1] " " part[2] }
                if (gap > overall) overall = gap
            }
            split("core_ in,desc_ in,mem_ret0_ in,mem_ret1_ in,mem_req_ready in,s_axil_ in,scan_ in,core_freeze out," \
                  "desc_ready out,res0_ out,res1_ out,mem_req0_ out,mem_req1_ out,mem_ret_ready out,s_axil_ out," \
                  "scan_ out,axil_clk_phase out", required, ",")
            for (i = 1; i in required; i++) {
                if (!(required[i] in count)) { printf "empty: no port of %s compared\n", required[i]; bad++ }
            }
            for (name in count) {
                printf "%-6s %-20s %6d %9s %9s %9s %9s  %s\n", corner, name, count[name],
                    (name, "setup") in worst ? sprintf("%.2f", worst[name, "setup"]) : "-",
                    (name, "hold") in worst ? sprintf("%.2f", worst[name, "hold"]) : "-",
                    (name, "late") in worst ? sprintf("%.2f", worst[name, "late"]) : "-",
                    (name, "early") in worst ? sprintf("%.2f", worst[name, "early"]) : "-", at[name] | "sort -k3,3 -k2,2"
            }
            close("sort -k3,3 -k2,2")
            printf "WORST %s %.2f %d\n", corner, overall, bad
        }' "$out/${corner}_flat.tsv" "$out/${corner}_model.tsv" >"$out/${corner}_summary.txt"
done

# ==========================================================================
# Verdict
# ==========================================================================

summaries=()
for pair in $pairs; do
    summaries+=("$out/${pair%%=*}_summary.txt")
done
echo "model against flat timing, largest difference over each interface's ports"
printf "%-6s %-20s %6s %9s %9s %9s %9s  %s\n" corner interface ports setup_ps hold_ps late_ps early_ps "largest at"
grep -hv '^WORST' "${summaries[@]}" || true
echo "abstract: ${abstract#ABSTRACT }; outline of LEF and GDS: $outline"
echo "database: $database"
echo "hand-off views: $handoff; parasitics: $parasitics; corners: $pairs"
awk -v limit="$limit" -v abstract="${abstract#ABSTRACT }" -v outline="${outline%% *}" '
    /^WORST/ { if ($3 > worst) worst = $3; bad += $4; corners++ }
    END {
        pass = corners > 0 && bad == 0 && worst <= limit && abstract ~ /^PASS/ && outline == "PASS"
        printf "CHECK handoff_readback %s %.1fps %sps (%d corners, %d unmatched or empty; abstract %s; outline %s)\n",
            pass ? "PASS" : "FAIL", worst, limit, corners, bad, abstract, outline
    }' "${summaries[@]}" >"$out/verdict.txt"
verdict handoff_readback "${limit}ps" "$out/verdict.txt"
