# --------------------------------------------------------------------
# assert_aligner_no_stall.sed
# Aligner that releases onto a row holding two lines
# --------------------------------------------------------------------

s/^        stall = 1'b1;$/        stall = 1'b0;/
