/^  PIN link_pause\[3\]$/,/^  END link_pause\[3\]$/d
