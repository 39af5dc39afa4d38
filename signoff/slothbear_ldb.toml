# ==========================================================================
# slothbear_ldb.toml
# Sign-off configuration of the flat block
# ==========================================================================

include = ["signoff/slothbear_ldb.limits.toml", "signoff/slothbear_ldb.sources.toml",
           "signoff/slothbear_ldb.common.toml"]
design  = "design.json"

[files]
synth = "build/slothbear_ldb/1_synth.v"
odb   = "build/slothbear_ldb/final.odb"
gds   = "build/slothbear_ldb/final.gds"
