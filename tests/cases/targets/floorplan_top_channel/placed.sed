s/^\( *- u_lane0 dsc_lane + FIXED ( \)[0-9]* /\150000 /
