# --------------------------------------------------------------------
# four_state_floating_link_reset.sed
# Netlist whose link reset port drives nothing
# --------------------------------------------------------------------

# Every load of rst_link_n is left floating, so the link domain never
# leaves its unknown power-up state.
s/\.\([A-Za-z_0-9]*\)(rst_link_n)/.\1(1'bz)/g
