/^  PIN ms_tdata\[0\]$/,/^  END ms_tdata\[0\]$/s/RECT  0 40.8 0.084 40.824 ;/RECT  0.012 40.8 0.084 40.824 ;/
