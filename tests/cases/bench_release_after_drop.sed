# --------------------------------------------------------------------
# bench_release_after_drop.sed
# Reader that takes a release pulse after its own drop
# --------------------------------------------------------------------

/assign take /s/ && !drop_popped//
/assign drop_released /s/ && !drop_popped//
