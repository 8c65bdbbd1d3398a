# --------------------------------------------------------------------
# power_shift_random.toml
# Power window of the shift workload
# --------------------------------------------------------------------

# The shift alone, from the first shift at which every chain holds
# random data to the last one. The run then leaves scan mode and sends
# lines, which are left out.
[power]
from_ns = "shift_start_ns"
to_ns   = "shift_end_ns"
