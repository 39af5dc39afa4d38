# ==========================================================================
# synth.tcl
# Synthesis of the patched RTL copy
# ==========================================================================

# The release's synthesis script, run unchanged from the copy's folder, so
# that the patched netlist comes from the same commands and settings
set ::env(FLOW_BUILD) [file normalize $::env(FLOW_BUILD)]
cd $::env(FLOW_BUILD)/source
source flow/stages/1_synth.tcl
