/ICGx[0-9]*_ASAP7_75t_[A-Z]* \\u_gate_[a-z]*\.u_icg /,/;/ s/\.ENA([^)]*)/.ENA(1'b1)/
