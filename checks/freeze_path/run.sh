#!/usr/bin/env bash
# ==========================================================================
# run.sh
# core_freeze driven by registers only
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."
source checks/common/common.sh

out=$check_out/freeze_path
mkdir -p "$out"
design=${1:-$build_dir/1_synth.v}
[ -f "$design" ] || { echo "netlist $design: no such file"; echo "CHECK freeze_path FAIL unread 0"; exit 1; }

CHECK_DESIGN=$design openroad -no_init -no_splash -exit checks/freeze_path/freeze_path.tcl >"$out/freeze_path.log" 2>&1 || true
grep -v '^CHECK\|^\[INFO\|^\[WARNING' "$out/freeze_path.log" || true
echo "netlist: $design"
verdict freeze_path 0 "$out/freeze_path.log"
