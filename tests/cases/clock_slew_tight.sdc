# --------------------------------------------------------------------
# clock_slew_tight.sdc
# Functional constraints with a 50 ps clock path slew limit
# --------------------------------------------------------------------

# No clock tree of the kit's cells reaches 50 ps of slew at the slow
# corner.
source constraints/jerboa_fa.func.sdc

set_max_transition -clock_path 0.050 [get_clocks clk_core]
