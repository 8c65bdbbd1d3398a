/^  PIN scan_en$/,/^  END scan_en$/{/ANTENNA/d}
/^  PIN scan_out\[0\]$/,/^  END scan_out\[0\]$/{/ANTENNADIFFAREA/d}
