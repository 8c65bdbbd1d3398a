# --------------------------------------------------------------------
# jerboa_fa.shift.sdc
# Scan shift mode with the scan enable held
# --------------------------------------------------------------------

# --------------------------------------------------------------------
# Shift
# --------------------------------------------------------------------

# scan_en is held at 1 for the whole shift, so every stage flip-flop has
# taken it before the first shift edge. Case analysis does not pass a
# register, so the stage outputs are held as well.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_pins {u_test_clocks.*scan_enable*/Q}]

source [file join [file dirname [info script]] jerboa_fa.capture.sdc]
