s/(stream_work & switch_pending)/(stream_work \& 1'b1)/
