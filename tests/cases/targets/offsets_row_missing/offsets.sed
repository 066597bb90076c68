/^u_counter\.u_bank1\.u_macro\/B_CLK /d
