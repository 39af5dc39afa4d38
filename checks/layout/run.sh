#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Final utilization and aspect ratio
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."
source checks/common/common.sh

out=$check_out/layout
mkdir -p "$out"
database=$(pick_database "${1:-}") || { echo "CHECK layout FAIL unread 1.3"; exit 1; }

CHECK_DATABASE=$database openroad -no_init -no_splash -exit checks/layout/layout.tcl >"$out/layout.log" 2>&1 || true
grep -v '^CHECK\|^\[INFO' "$out/layout.log" || true
echo "database: $database"
verdict layout 1.3 "$out/layout.log"
