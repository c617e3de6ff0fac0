# Every buffer of the clock trees resized to the smallest buffer
s/^\( *- clkbuf_[^ ]* \)BUF[0-9a-z]*_ASAP7_75t_\(SL\|R\|L\) /\1BUFx2_ASAP7_75t_\2 /
