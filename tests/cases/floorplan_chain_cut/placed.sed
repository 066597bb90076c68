/^ *- scan_in\[2\] ( PIN scan_in\[2\] )/ s/ ( [^P][^ ]* [A-Z_]* )//g
