source flow/lane/settings.tcl
set utilisation 0.60
