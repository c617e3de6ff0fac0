# The shape of clk's pin cut short
/^pin,clk,/s/,[^,]*,[^,]*$//
