#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Testbench runs with the return isolation probe
# ==========================================================================
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=${OUT_DIR:-build/iso_probe}
runs=(workload late_returns resets idle)
if [ $# -gt 0 ]; then
    runs=("$@")
fi

# Patched copy unless another RTL folder is given
if [ -z "${RTL_DIR:-}" ]; then
    eco/isolation/apply.sh || exit 1
fi
rtl=${RTL_DIR:-build/slothbear_ldb_isolation/source/rtl}
mkdir -p "$out"

# Clock-gate cells that the RTL instantiates, as plain models
cells=$out/cells.sv
: >"$cells"
for cell in $(grep -ho '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "$rtl"/*.sv | sort -u); do
    cat >>"$cells" <<VERILOG
module $cell (output GCLK, input ENA, input SE, input CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
VERILOG
done

# Build
rm -rf "$out/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --x-initial unique --x-assign unique -O1 \
        --top-module slothbear_ldb_tb --Mdir "$out/obj" -o bench -I. -I"$rtl" \
        $(sed "s|^rtl/|$rtl/|" rtl/files.f) rtl/sim/fakeregfile_64x64.sv "$cells" $(cat tb/files.f) \
        eco/isolation/tb/ldb_tb_isolation_probe.sv \
        >"$out/build.log" 2>&1; then
    grep -m 5 '%Error' "$out/build.log"
    echo "build failed, see $out/build.log"
    exit 1
fi

# Runs
failed=0
for run in "${runs[@]}"; do
    start=$(date +%s.%N)
    "$out/obj/bench" +verilator+seed+1 "+test=$run" +watch_isolation +period_ns=1.25 >"$out/$run.log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -v '^- \|^FIGURE ' "$out/$run.log" | grep -v '^\s*$' | tail -n 1)
    printf '%-16s %6.2f s  %s\n' "$run" "$seconds" "$verdict"
    grep -m 1 '%Error' "$out/$run.log" | sed 's/^/                          /'
    if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$out/$run.log"; then
        failed=$((failed + 1))
    fi
done
echo "$failed of ${#runs[@]} runs failed"
[ "$failed" -eq 0 ]
