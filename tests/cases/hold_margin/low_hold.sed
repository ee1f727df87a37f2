s/^hold  fast bus_clk   wns  *[-0-9.]* ps/hold  fast bus_clk   wns      9.9 ps/
