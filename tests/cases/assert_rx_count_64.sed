# Bad case: a word with a good slot is taken at 63 words, so the receive buffer can hold 64
s/assign room_if_good = fifo_count_next < 7'd63;/assign room_if_good = fifo_count_next < 7'd64;/
