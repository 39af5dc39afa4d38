#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Hold-buffer area against cell area
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."
source checks/common/common.sh

out=$check_out/hold_buffers
mkdir -p "$out"
database=$(pick_database "${1:-}") || { echo "CHECK hold_buffers FAIL unread 8%"; exit 1; }

CHECK_DATABASE=$database openroad -no_init -no_splash -exit checks/hold_buffers/hold_buffers.tcl >"$out/hold_buffers.log" 2>&1 || true
grep -v '^CHECK\|^\[INFO' "$out/hold_buffers.log" || true
echo "database: $database"
verdict hold_buffers 8% "$out/hold_buffers.log"
