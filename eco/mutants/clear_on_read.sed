# stall_clear without the write term, so a read with PWDATA bit 4 high clears
s/stall_clear = register_access \&\& cmd_kind\[0\] \&\& /stall_clear = register_access \&\& /
