/^  PIN ms_tdata\[0\]$/,/^  END ms_tdata\[0\]$/s/RECT  0 34.848 0.084 34.872 ;/RECT  0.012 34.848 0.084 34.872 ;/
