# expect: FAIL view against flat beyond [0-9.]* ns: func [a-z]* \(core_rst_n\|hresetn\) setup
# The flow's own views of the top, as releases 1.0 to 1.2 handed them off, whose reset pins lack the block's bound.
for corner in slow typ fast; do
  cp "$FLOW_VIEWS/dsc_top_$corner.lib" dsc_top_func_$corner.lib
done
