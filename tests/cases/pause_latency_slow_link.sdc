# --------------------------------------------------------------------
# pause_latency_slow_link.sdc
# Functional constraints with a 100 ns link clock
# --------------------------------------------------------------------

# One register stage of 100 ns and the port's arrival exceed the 95.5 ns
# pause latency.
source constraints/jerboa_fa.func.sdc

create_clock -name clk_link -period 100.000 [get_ports clk_link]
