# expect: LEF FAIL pin west_data\[0\] has other shapes
/^  PIN west_data\[0\]$/,/^  END west_data\[0\]$/s/RECT  0 \([0-9.]*\) /RECT  0 1\1 /
