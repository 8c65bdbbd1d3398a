# --------------------------------------------------------------------
# clock_tree_late_core.sdc
# Functional constraints with 3.5 ns of core clock source latency
# --------------------------------------------------------------------

# Every clk_core arrival moves 3.5 ns later, past the 3.0 ns insertion
# limit.
source constraints/jerboa_fa.func.sdc

set_clock_latency -source 3.5 [get_clocks clk_core]
