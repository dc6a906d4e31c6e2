# out_valid of the core registers tied high in txpc
s/\.out_valid        (out_valid),/.out_valid        (1'b1),/
