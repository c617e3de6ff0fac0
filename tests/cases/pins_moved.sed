# child_in_data[0] moved east to x = 40 um on the north edge
/^    - child_in_data\[0\] /,/;$/s/+ FIXED ( [0-9-]* /+ FIXED ( 40000 /
