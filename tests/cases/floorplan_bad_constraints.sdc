# --------------------------------------------------------------------
# floorplan_bad_constraints.sdc
# Functional constraints with one fault
# --------------------------------------------------------------------

source constraints/jerboa_fa.func.sdc

# A constraint on a port that does not exist
set_input_delay -clock clk_core 1.0 [get_ports axis2_tready]
