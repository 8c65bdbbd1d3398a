# --------------------------------------------------------------------
# assert_link_lane_late_pause.sed
# Link lane with its pause register one cycle late
# --------------------------------------------------------------------

s/^  logic        hold_clear;$/&\n  logic        pause_early;/
s/^      link_pause <= 1'b1;$/&\n      pause_early <= 1'b1;/
s/^      link_pause <= flush$/      link_pause  <= pause_early;\n      pause_early <= flush/
