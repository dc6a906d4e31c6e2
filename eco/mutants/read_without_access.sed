# stall_read without the register access term
s/stall_read = register_access \&\& cmd_address/stall_read = cmd_address/
