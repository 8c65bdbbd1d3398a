# --------------------------------------------------------------------
# jerboa_fa.toml
# Sign-off configuration of the flat level jerboa_fa
# --------------------------------------------------------------------

include = ["signoff/jerboa_fa.limits.toml", "signoff/timing.toml", "signoff/power_$workload.toml"]
name    = "jerboa_fa-$workload"
design  = "design.json"
patience = 4

# The two power workloads are two variants of this configuration, for
# example -D workload=shift_random -D power_mode=shift. Each workload's
# power window stands in signoff/power_<workload>.toml, because a window
# key set here would hold for both. The flow folder is a variable too,
# for a layout built outside build/flow.
[vars]
workload   = "workload"
power_mode = "func"
flow       = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# --------------------------------------------------------------------
# Rule decks
# --------------------------------------------------------------------

# The kit's extra DRC rules are left out here, as at a release of over
# 10,000 cells; two of their parts ran for over two and a half hours each
# on the layout R3. make signoff-drc-extra runs them apart, with
# signoff/jerboa_fa_drc_extra.toml.
[decks]
extra_rules = false

# --------------------------------------------------------------------
# Memories
# --------------------------------------------------------------------

# The model is the kit's behavioral core behind the bench's wrapper,
# which can hold a stuck cell while a BIST test asks for one.
[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
         "tb/jfa_tb_sram.sv"]

# --------------------------------------------------------------------
# Power workload
# --------------------------------------------------------------------

[power]
workload = "test=$workload"
mode     = "$power_mode"
