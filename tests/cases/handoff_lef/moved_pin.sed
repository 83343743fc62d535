/^  PIN al0_valid$/,/^  END al0_valid$/s/RECT  0 \([0-9.]*\) 0\.72 \([0-9.]*\) ;/RECT  4698 \1 4698.72 \2 ;/
