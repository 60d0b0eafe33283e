/^  PIN cb_tdata\[0\]$/,/^  END cb_tdata\[0\]$/ s/RECT  0 43\.2 0\.084 43\.224 ;/RECT  0 43.248 0.084 43.272 ;/
