#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Four-state reset check of the RTL in Icarus
# ==========================================================================
# Yosys elaborates the RTL (read_slang), since Icarus does not parse all of
# its SystemVerilog; the elaborated Verilog keeps every register unknown
# until its reset acts.
set -euo pipefail
cd "$(dirname "$0")/../.."
source checks/common/common.sh

out=${RESET_X_OUT:-$check_out/reset_x}
rtl=${RESET_X_RTL:-rtl}
mkdir -p "$out"

# Clock-gate cells as four-state models
cells=$out/cells.v
: >"$cells"
for cell in $(grep -ho '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "$rtl"/*.sv | sort -u); do
    cat >>"$cells" <<VERILOG
module $cell (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
VERILOG
done

files=$(sed "s|^rtl/|$rtl/|" rtl/files.f | tr '\n' ' ')
yosys -q -l "$out/yosys.log" -p "read_verilog -lib $cells; read_slang -I $rtl $files rtl/sim/fakeregfile_64x64.sv --top slothbear_ldb; hierarchy -top slothbear_ldb; proc; opt_clean; write_verilog -noattr $out/elaborated.v"

iverilog -g2012 -o "$out/sim" checks/reset_x/reset_x_tb.v "$out/elaborated.v" "$cells" >"$out/iverilog.log" 2>&1 || { cat "$out/iverilog.log"; exit 1; }
vvp -n "$out/sim" | tee "$out/sim.log" | tail -n 12
grep -q '^RESET_X PASS' "$out/sim.log"
