#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Scan shift simulation of every chain on the stitched netlist
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."
source checks/common/common.sh

out=$check_out/scan_shift
mkdir -p "$out"
rm -f "$out"/sim.log
fail() {
    echo "$1"
    echo "CHECK scan_shift FAIL unread 16"
    exit 1
}
database=$(pick_database "${1:-}") || fail "no database"
chain_file=${2:-$build_dir/scan_chains.txt}
[ -f "$chain_file" ] || fail "no chain file $chain_file"

# Netlist and cell models
CHECK_DATABASE=$database CHECK_NETLIST=$out/netlist.v \
    openroad -no_init -no_splash -exit checks/common/netlist.tcl >"$out/netlist.log" 2>&1 \
    || fail "netlist not written, see $out/netlist.log"
checks/common/cell_models.sh "$out/cells.v" || fail "cell models not built"

# Flops per chain from the chain file, which must list every scan flop of
# the netlist exactly once
awk '!/^#/ && NF { if ($4 !~ /^DLL/) flops[$1]++; seen[$1] = 1 }
     END { for (c = 0; c < 16; c++) if (!(c in seen)) { print "chain " c " missing" > "/dev/stderr"; exit 1 }
           for (c = 0; c < 16; c++) printf "flops[%d] = %d;\n", c, flops[c] }' "$chain_file" >"$out/scan_flops.vh" \
    || fail "chain file $chain_file lacks chains"
awk '!/^#/ && NF && $4 !~ /^DLL/ { print $3 }' "$chain_file" | sort >"$out/chain_flops.txt"
awk '$1 ~ /^SDF/ { name = $2; sub(/^\\/, "", name); print name }' "$out/netlist.v" | sort >"$out/netlist_flops.txt"
if ! cmp -s "$out/chain_flops.txt" "$out/netlist_flops.txt"; then
    echo "chain file and netlist disagree: $(comm -23 "$out/chain_flops.txt" "$out/netlist_flops.txt" | wc -l) listed flops not in the netlist," \
         "$(comm -13 "$out/chain_flops.txt" "$out/netlist_flops.txt" | wc -l) netlist scan flops not listed"
    fail "$chain_file does not belong to $database"
fi
echo "chain file: $chain_file ($(wc -l <"$out/netlist_flops.txt") scan flops, all listed)"

# Device under test, every other input held low
awk '/^module slothbear_ldb/ { top = 1 } top && /^endmodule/ { top = 0 }
     top && $1 == "input" { name = $NF; sub(/;$/, "", name)
         if (name != "core_clk" && name != "scan_en" && name != "scan_in") printf "    .%s(0),\n", name }' \
    "$out/netlist.v" >"$out/ports.txt"
[ -s "$out/ports.txt" ] || fail "no inputs found in $out/netlist.v"
{
    echo "  slothbear_ldb dut ("
    cat "$out/ports.txt"
    echo "    .core_clk(core_clk),"
    echo "    .scan_en(scan_en),"
    echo "    .scan_in(scan_in),"
    echo "    .scan_out(scan_out)"
    echo "  );"
} >"$out/scan_dut.vh"

iverilog -g2012 -I "$out" -o "$out/sim" checks/scan_shift/scan_shift_tb.v "$out/netlist.v" "$out/cells.v" \
    rtl/sim/fakeregfile_64x64.sv >"$out/iverilog.log" 2>&1 || { tail -n 20 "$out/iverilog.log"; fail "compile failed"; }
vvp -n "$out/sim" >"$out/sim.log" 2>&1 || true
grep -v '^VCD\|^$' "$out/sim.log" | tail -n 20

echo "database: $database"
line=$(grep -E '^SCAN (PASS|FAIL)' "$out/sim.log" || true)
[ -n "$line" ] || fail "the simulation printed no verdict"
passed=$(echo "$line" | awk '{print $3}')
verdict=$(echo "$line" | awk '{print $2}')
echo "CHECK scan_shift $verdict $passed 16 (chains shifting end to end)" >"$out/verdict.txt"
verdict scan_shift 16 "$out/verdict.txt"
