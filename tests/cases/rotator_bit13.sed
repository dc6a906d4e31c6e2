s/assign i_high = i_scaled > 19'sd32767;/assign i_high = $signed({i_scaled[18:14], 1'b0, i_scaled[12:0]}) > 19'sd32767;/
