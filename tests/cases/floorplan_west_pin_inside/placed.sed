/^ *- west_valid + NET/,/PLACED/ s/PLACED ( [0-9]* /PLACED ( 700000 /
