# stall_clear decodes PWDATA bit 3 instead of bit 4
s/AddressStatus \&\& cmd_wdata\[36\]/AddressStatus \&\& cmd_wdata[35]/
