/^  PIN scan_out\[7\]$/,/^  END scan_out\[7\]$/d
