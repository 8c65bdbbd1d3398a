# --------------------------------------------------------------------
# jerboa_fa.toml
# Sign-off configuration of the flat level jerboa_fa
# --------------------------------------------------------------------

include = ["signoff/jerboa_fa.limits.toml", "signoff/timing.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# --------------------------------------------------------------------
# Memories
# --------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# --------------------------------------------------------------------
# Power workload
# --------------------------------------------------------------------

[power]
workload = "test=workload"
