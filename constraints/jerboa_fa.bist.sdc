# --------------------------------------------------------------------
# jerboa_fa.bist.sdc
# BIST mode, the functional constraints with BIST live
# --------------------------------------------------------------------

source [file join [file dirname [info script]] jerboa_fa.func.sdc]

# --------------------------------------------------------------------
# BIST select free
# --------------------------------------------------------------------

# The BIST select changes only with every memory enable low for a cycle
# on each side, so the BIST port and the functional ports of each SRAM
# are both timed here. The only clock that these values stop is the BIST
# write clock at the SRAMs, and macros take no part in the mean clock
# arrival, so the port delays set above stand.
unset_case_analysis [get_pins {u_mbist.bist_select*/Q}]
unset_case_analysis [get_pins {g_chip[*].u_fifo_reader.sram_bist_select*/Q}]
