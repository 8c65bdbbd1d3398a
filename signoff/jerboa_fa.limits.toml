# --------------------------------------------------------------------
# jerboa_fa.limits.toml
# Sign-off limits of the Jerboa-FA specification
# --------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# --------------------------------------------------------------------
# Functional clocks
# --------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func", "bist"]
period_ns      = 8.68
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name           = "clk_link"
modes          = ["func", "bist"]
period_ns      = 52.083
uncertainty_ns = [0.05, 1.563]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func", "bist"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# --------------------------------------------------------------------
# Test clocks
# --------------------------------------------------------------------

[[timing.clock]]
name           = "clk_test"
modes          = ["capture", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk_shift*"
modes          = ["capture", "shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# --------------------------------------------------------------------
# West edge: links and pauses
# --------------------------------------------------------------------

[[timing.port]]
name      = "link_data*"
modes     = ["func", "bist"]
input_pct = [0, 45]

[[timing.port]]
name      = "link_valid*"
modes     = ["func", "bist"]
input_pct = [0, 45]

[[timing.port]]
name       = "link_pause*"
modes      = ["func", "bist"]
output_pct = [0, 40]

# --------------------------------------------------------------------
# East edge: output streams, at the clock pin
# --------------------------------------------------------------------

[[timing.port]]
name       = "axis*"
modes      = ["func", "bist"]
input_pct  = [0, 65]
output_pct = [0, 65]
against    = "pin"

# --------------------------------------------------------------------
# South edge: register port
# --------------------------------------------------------------------

[[timing.port]]
name       = "reg_*"
modes      = ["func", "bist"]
input_pct  = [0, 50]
output_pct = [0, 40]

# --------------------------------------------------------------------
# Scan modes: every port at tester timing
# --------------------------------------------------------------------

[[timing.port]]
name       = "*"
modes      = ["capture", "shift"]
input_pct  = [0, 50]
output_pct = [0, 40]

# --------------------------------------------------------------------
# Throughput of the sustained workload
# --------------------------------------------------------------------

[[goal]]
figure = "bench_pixels_per_kcycle"
min    = 2600

# --------------------------------------------------------------------
# Outline at RTL freeze
# --------------------------------------------------------------------

# Die of 3116.16 x 2086.56 um: the cells with their scan twins and the
# sixteen SRAMs at 52% of the core, 1.5 : 1, with the grid margins
[[goal]]
figure = "die_area_um2"
min    = 6495000
max    = 6510000
