# expect: port 'east_redy' not found
s/get_ports east_ready\]/get_ports east_redy]/
