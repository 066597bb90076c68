# expect: FAIL view against flat beyond [0-9.]* ns: func [a-z]* west_data\[100\] setup
# The setup arcs of one west input 0.02 ns too large, which leaves the worst slack of its group as it was.
for file in dsc_top_func_*.lib; do
  awk '
    /^    pin\("west_data\[100\]"\) \{$/ { port = 1 }
    port && /^    \}$/ { port = 0 }
    port && /timing_type : setup_rising;/ { setup = 1 }
    setup && /^      \}$/ { setup = 0 }
    setup && /"/ && match($0, /"[^"]*"/) {
      count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
      shifted = ""
      for (column = 1; column <= count; column++) {
        shifted = shifted (column > 1 ? "," : "") sprintf("%.5f", values[column] + 0.02)
      }
      $0 = substr($0, 1, RSTART) shifted substr($0, RSTART + RLENGTH - 1)
    }
    { print }
  ' "$file" > "$file.new" && mv "$file.new" "$file"
done
