# --------------------------------------------------------------------
# assert_packer_ignores_tready.sed
# Packer whose port register reloads while tready is low
# --------------------------------------------------------------------

s/^  assign port_free = !axis_tvalid || axis_tready;$/  assign port_free = 1'b1;/
