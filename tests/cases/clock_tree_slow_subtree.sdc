# --------------------------------------------------------------------
# clock_tree_slow_subtree.sdc
# Shift constraints with one group 0 sub-tree 5 ns late
# --------------------------------------------------------------------

# The root multiplexer of chip 0's link sub-tree is given 5 ns, so
# group 0 spreads far past the 0.6 ns skew limit.
source constraints/jerboa_fa.shift.sdc

set root g_chip\[0\].u_link_root.u_clock_mux.u_cell
set_assigned_delay -cell -from [get_pins $root/A1] -to [get_pins $root/X] 5.0
