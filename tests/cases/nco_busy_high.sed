s/assign busy = step_q | cordic_busy;/assign busy = step_q | 1'b1;/
