# expect: FAIL view against flat beyond [0-9.]* ns: func [a-z]* \(core_rst\|hresetn\) setup
# Release 1.2 handed off the flow's own views, whose reset pins lack the block's bound.
for corner in slow typ fast; do
  cp "$FLOW_VIEWS/dsc_top_$corner.lib" dsc_top_func_$corner.lib
done
