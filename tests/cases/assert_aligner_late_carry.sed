# --------------------------------------------------------------------
# assert_aligner_late_carry.sed
# Aligner whose time-out carry is registered one count late
# --------------------------------------------------------------------

s/^      low_count_full   <= timer_count\[7:0\] == 8'hFE;$/      low_count_full   <= timer_count[7:0] == 8'hFF;/
