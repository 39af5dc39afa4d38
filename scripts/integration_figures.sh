#!/usr/bin/env bash
# ==========================================================================
# integration_figures.sh
# Figures of the integration notes from one build
# ==========================================================================
set -euo pipefail
repo=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "integration_figures: $*" >&2
    exit 1
}

[ $# -eq 1 ] || fail "usage: scripts/integration_figures.sh BUILD (the folder that holds slothbear_ldb/, signoff/ and checks/)"
[ -d "$1" ] || fail "no build folder $1"
build=$(cd "$1" && pwd)

# ==========================================================================
# Inputs
# ==========================================================================

flow=$build/slothbear_ldb
signoff=$build/signoff/slothbear_ldb
checks=$build/checks
database=$flow/final.odb
[ -s "$database" ] || fail "missing or empty: $database"
[ -s "$flow/scan_chains.txt" ] || fail "missing or empty: $flow/scan_chains.txt"

reports=(
    "$signoff/report.json" "$signoff/power/instances.tsv"
    "$signoff/timing/func/SS/sta.tcl" "$signoff/timing/func/SS/sta.tsv" "$signoff/timing/func/FF/sta.tcl"
    "$signoff/ir/VDD.tcl" "$signoff/ir/VSS.tcl" "$signoff/ir/VDD.log"
    "$checks/clock_tree.out" "$checks/clock_tree/summary.txt" "$checks/clock_tree/SS.tsv" "$checks/clock_tree/FF.tsv"
    "$checks/handoff_readback.out" "$checks/hold_buffers.out" "$checks/idle_power.out" "$checks/scan_shift.out"
)
for corner in SS TT FF; do
    reports+=("$signoff/parasitics/$corner.spef")
    for side in flat model; do
        reports+=("$checks/handoff_readback/${corner}_$side.tsv")
    done
    reports+=("$checks/handoff_readback/${corner}_summary.txt")
done
for view in slow typical fast; do
    reports+=("$flow/handoff/slothbear_ldb_${view}_late.lib" "$flow/handoff/slothbear_ldb_${view}_early.lib")
    for mode in func shift; do
        reports+=("$flow/handoff/${mode}_$view.sdc" "$flow/logs/7_2_sdc_${mode}_$view.log")
    done
done

# A report older than the database belongs to an earlier layout, as in a
# build folder whose flow has been rerun but whose sign-off has not
for file in "${reports[@]}"; do
    [ -s "$file" ] || fail "missing or empty: $file"
    if [ "$database" -nt "$file" ]; then
        fail "older than $database: $file"
    fi
done

work=${FIGURES_WORK:-$(mktemp -d "${TMPDIR:-/tmp}/integration_figures.XXXXXX")}
mkdir -p "$work"

# ==========================================================================
# OpenROAD sessions, one at a time
# ==========================================================================

session() {
    local name=$1 table=$2
    shift 2
    if ! "$@" >"$work/$name.log" 2>&1; then
        tail -n 5 "$work/$name.log" >&2
        fail "$name: session failed (log $work/$name.log)"
    fi
    if grep -q '^\[ERROR\|^Error' "$work/$name.log"; then
        grep -m 3 '^\[ERROR\|^Error' "$work/$name.log" >&2
        fail "$name: errors in the session (log $work/$name.log)"
    fi
    [ -s "$table" ] || fail "$name: no table written"
}

FIGURES_DATABASE=$database FIGURES_TABLE=$work/layout.tsv \
    session layout "$work/layout.tsv" \
    openroad -no_init -no_splash -exit "$repo/scripts/integration_layout.tcl"

for corner in SS FF; do
    FIGURES_BUILD=$build FIGURES_SESSION=$signoff/timing/func/$corner/sta.tcl FIGURES_TABLE=$work/ports_$corner.tsv \
        session "ports_$corner" "$work/ports_$corner.tsv" \
        openroad -no_init -no_splash -exit "$repo/scripts/integration_ports.tcl"
done

# The clock-tree check reads no typical corner. Its own script is run here
# at TT, and again at SS to show that it gives the check's figures. It finds
# the flow and sign-off's SPEF below its working folder, so that folder
# links the repository's scripts and the build.
mkdir -p "$work/repo"
for folder in flow checks constraints; do
    ln -sfn "$repo/$folder" "$work/repo/$folder"
done
ln -sfn "$build" "$work/repo/build"
for corner in TT SS; do
    (cd "$work/repo" && CHECK_DATABASE=build/slothbear_ldb/final.odb CHECK_CORNER=$corner \
        CHECK_TABLE=$work/clock_$corner.tsv \
        session "clock_$corner" "$work/clock_$corner.tsv" \
        openroad -no_init -no_splash -exit checks/clock_tree/clock_tree.tcl)
    grep -q "^corner $corner: .* parasitics extracted by sign-off" "$work/clock_$corner.log" \
        || fail "clock_$corner: sign-off's $corner SPEF was not read (log $work/clock_$corner.log)"
done

# ==========================================================================
# Figures
# ==========================================================================

figures=$(python3 "$repo/scripts/integration_figures.py" "$build" "$work") || fail "figures not read from $build (sessions in $work)"
echo "$figures"

# Session logs stay only in a folder that was asked for
if [ -z "${FIGURES_WORK:-}" ]; then
    rm -rf "$work"
fi
