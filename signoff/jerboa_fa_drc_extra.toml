# --------------------------------------------------------------------
# jerboa_fa_drc_extra.toml
# The kit's extra DRC rules on the layout of signoff/jerboa_fa.toml
# --------------------------------------------------------------------

# Run with --only drc (make signoff-drc-extra). It names the same
# database and GDS as signoff/jerboa_fa.toml and keeps the kit's main
# and extra rules both.
include = ["signoff/jerboa_fa.limits.toml", "signoff/timing.toml"]
name    = "jerboa_fa-drc-extra"
design  = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
