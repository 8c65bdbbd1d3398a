# --------------------------------------------------------------------
# power_workload.toml
# Power window of the sustained workload
# --------------------------------------------------------------------

# No window is set, so the power of test=workload is averaged over its
# whole run.
