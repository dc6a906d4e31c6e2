/^u_gate_fir\.u_icg\t/d
