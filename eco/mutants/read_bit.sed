# the stall read ORed into read data bit 3 instead of bit 4
s/cmd_rdata\[4\] <= 1'b1;/cmd_rdata[3] <= 1'b1;/
