/^ txpc \\g_copy\[3\]\.u_txpc /,/;$/ s/\.s_rst_n([^)]*)/.s_rst_n()/
/^ txpc \\g_copy\[3\]\.u_txpc /,/;$/ s/\.s_presetn([^)]*)/.s_presetn()/
