set spoiled_cells [get_cells {g_copy\[2\].u_txpc/*}]
set_timing_derate -late -cell_delay 1.06 $spoiled_cells
puts "spoiled: late cell derate 1.06 on the [llength $spoiled_cells] cells of copy 2"
