# --------------------------------------------------------------------
# bench_release_after_drop.sed
# Reader that takes a release pulse after its own drop
# --------------------------------------------------------------------

# Applied to the reader and to the top. The fault is on the chips set in
# +fault_chips=HEX (every chip without it), so that a trial can be shown
# to catch it on one chip alone.

# Chip index port
/^  input  logic                    clock,$/i\
  input  logic [3:0]              chip_index,
/^    jfa_fifo_reader u_fifo_reader ($/a\
      .chip_index         (4'(i)),

# Faulty chips
/^  assign take /i\
  logic [15:0] fault_chips;\
\
  initial\
    if (!$value$plusargs("fault_chips=%h", fault_chips))\
      fault_chips = '1;\

/^  assign take /s/ && !drop_popped/ \&\& !(drop_popped \&\& !fault_chips[chip_index])/
/^  assign drop_released /s/ && !drop_popped/ \&\& !(drop_popped \&\& !fault_chips[chip_index])/
