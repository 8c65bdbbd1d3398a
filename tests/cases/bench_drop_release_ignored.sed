# --------------------------------------------------------------------
# bench_drop_release_ignored.sed
# Chip 14 reader that never takes a release drop
# --------------------------------------------------------------------

# Applied to the reader and to the top. It holds drop_popped at 1 in the
# term !drop_popped of drop_released on chip 14 alone, which is the
# change of mutant 108 of the sign-off draw.

# Chip index port
/^  input  logic                    clock,$/i\
  input  logic [3:0]              chip_index,
/^    jfa_fifo_reader u_fifo_reader ($/a\
      .chip_index         (4'(i)),

# Stuck term
/^  assign drop_released /s/ && !drop_popped/ \&\& !(drop_popped || chip_index == 4'd14)/
