source flow/lane/settings.tcl
set signal_layers {Metal2 TopMetal1}
