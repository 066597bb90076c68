# expect: LEF FAIL pin order on the west edge differs
s/^  PIN west_data\[0\]$/  PIN west_data_swap/
s/^  END west_data\[0\]$/  END west_data_swap/
s/^  PIN west_data\[1\]$/  PIN west_data[0]/
s/^  END west_data\[1\]$/  END west_data[0]/
s/^  PIN west_data_swap$/  PIN west_data[1]/
s/^  END west_data_swap$/  END west_data[1]/
