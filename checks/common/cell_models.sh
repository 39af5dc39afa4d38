#!/usr/bin/env bash
# ==========================================================================
# cell_models.sh
# Zero-delay kit cell models from Liberty
# ==========================================================================
# Yosys builds each cell from its Liberty function, flip-flop or latch
# group. It leaves out the clock gates, whose Liberty has a state table, so
# they are written here as a latch and an AND. A cell's inner signals are
# kept out of Verilator's traces, so that an activity dump holds pins only.
set -euo pipefail

models=$1
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

libs=()
for vt in LVT SLVT RVT; do
    libs+=($lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_TT_nldm_211120.lib.gz
           $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
           $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib)
done
for lib in "${libs[@]}"; do
    [ -f "$lib" ] || { echo "cell_models: missing $lib" >&2; exit 1; }
done

commands=""
for lib in "${libs[@]}"; do
    commands+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -l "$models.log" -p "$commands write_verilog -noattr $models.raw"
awk '/^module / { line = $0; sub(/^[^(]*\(/, "", line); sub(/\);.*/, "", line); gsub(/ /, "", line)
                  delete port; n = split(line, names, ","); for (i = 1; i <= n; i++) port[names[i]] = 1; hidden = 0 }
     /^  (reg|wire) [^ ]+;$/ { name = $2; sub(/;$/, "", name)
                               if (!(name in port) && !hidden) { print "  /*verilator tracing_off*/"; hidden = 1 } }
     /^endmodule/ && hidden { print "  /*verilator tracing_on*/" }
     { print }' "$models.raw" >"$models.tmp"
rm -f "$models.raw"

for cell in $(zcat -f "${libs[@]}" | grep -o 'cell *( *"\?ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' | grep -o 'ICG.*' | sort -u); do
    cat >>"$models.tmp" <<VERILOG
module $cell (output GCLK, input ENA, input SE, input CLK);
  /*verilator tracing_off*/
  reg enable;
  /*verilator tracing_on*/
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
VERILOG
done
mv "$models.tmp" "$models"
