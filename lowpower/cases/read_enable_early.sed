s/if (read_stage\[2\] && stage_bank\[2\] == 2'(b)) begin/if (read_stage[1] \&\& stage_bank[2] == 2'(b)) begin/
s/if (read_stage\[2\]) begin/if (read_stage[1]) begin/
