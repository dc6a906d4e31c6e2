1i source /opt/signoff/sdc.tcl
s/s_apb_pwrite/s_apb_write/g
/^set_input_delay .*in_data/s/-max /-max 1/
/^# The reset feedthroughs/,/^# four passes/d
