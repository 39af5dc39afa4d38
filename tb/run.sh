#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Builds the testbench with Verilator and runs every run
# ==========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT_DIR:-build/tb}
rtl=${RTL_DIR:-rtl}
runs=(workload late_returns bypass formats window_rule loop_boundaries errors registers resets idle random_loops)

# Root gate probes, as in the extra bench of the sign-off configuration
probes=()
plusargs=()
if [ "${1:-}" = "--root-gates" ]; then
    probes=(tb/ldb_tb_gate_probe.sv)
    plusargs=(+watch_root_gates)
    shift
fi
if [ $# -gt 0 ]; then
    runs=("$@")
fi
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

# Build, with the flags that sign-off uses
rm -rf "$out/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --x-initial unique --x-assign unique -O1 \
        --top-module slothbear_ldb_tb --Mdir "$out/obj" -o bench -I. -I"$rtl" \
        $(sed "s|^rtl/|$rtl/|" rtl/files.f) "$rtl"/sim/fakeregfile_64x64.sv "$cells" $(cat tb/files.f) "${probes[@]}" \
        >"$out/build.log" 2>&1; then
    grep -m 5 '%Error' "$out/build.log"
    echo "build failed, see $out/build.log"
    exit 1
fi

# Runs
failed=0
for run in "${runs[@]}"; do
    start=$(date +%s.%N)
    "$out/obj/bench" +verilator+seed+1 "+test=$run" "${plusargs[@]}" +period_ns=1.25 >"$out/$run.log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -v '^- \|^FIGURE ' "$out/$run.log" | grep -v '^\s*$' | tail -n 1)
    printf '%-16s %6.2f s  %s\n' "$run" "$seconds" "$verdict"
    grep '^FIGURE ' "$out/$run.log" | sed 's/^/                          /'
    if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$out/$run.log"; then
        failed=$((failed + 1))
    fi
done
echo "$failed of ${#runs[@]} runs failed"
[ "$failed" -eq 0 ]
