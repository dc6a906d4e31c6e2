set spoiled_copy [[ord::get_db_block] findInst {g_copy\[2\].u_txpc}]
set spoiled_third [$spoiled_copy findITerm {s_scan_in[3]}]
set spoiled_fourth [$spoiled_copy findITerm {s_scan_in[4]}]
set third_net [$spoiled_third getNet]
set fourth_net [$spoiled_fourth getNet]
$spoiled_third disconnect
$spoiled_fourth disconnect
$spoiled_third connect $fourth_net
$spoiled_fourth connect $third_net
puts "spoiled: chains 3 and 4 crossed at [$spoiled_copy getName]"
