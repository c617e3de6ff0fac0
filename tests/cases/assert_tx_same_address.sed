# Bad case: the transmit buffer is written without its room flag, so a full buffer takes a write at the read address
s/assign fifo_write = (merge_count != 4'd0) \& fifo_room;/assign fifo_write = (merge_count != 4'd0);/
