# expect: port 'scan_enable' not found
s/get_ports scan_en\]/get_ports scan_enable]/
