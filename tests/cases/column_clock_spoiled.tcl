set spoiled_pin [get_pins {g_copy[3].u_txpc/clk}]
set spoiled_driver [get_pins -of_objects [get_nets -of_objects $spoiled_pin] -filter "direction == output"]
set spoiled_root [get_pins -of_objects [get_nets {g_copy[3].u_txpc/clk}] -filter "direction == input"]
set_assigned_delay -net -from $spoiled_driver -to $spoiled_root 80
puts "spoiled: 80 ps on the wire from [get_full_name $spoiled_driver] to [get_full_name $spoiled_root]"
