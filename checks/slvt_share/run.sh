#!/usr/bin/env bash
# ==========================================================================
# run.sh
# SLVT share of standard cells
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."
source checks/common/common.sh

out=$check_out/slvt_share
mkdir -p "$out"
database=$(pick_database "${1:-}") || { echo "CHECK slvt_share FAIL unread 35%"; exit 1; }

CHECK_DATABASE=$database openroad -no_init -no_splash -exit checks/slvt_share/slvt_share.tcl >"$out/slvt_share.log" 2>&1 || true
grep -v '^CHECK\|^\[INFO' "$out/slvt_share.log" || true
echo "database: $database"
verdict slvt_share 35% "$out/slvt_share.log"
