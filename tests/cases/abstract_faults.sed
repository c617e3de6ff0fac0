# One pin on another layer, one pin left out and a narrower block
/^  PIN child_in_data\[0\]$/,/^  END child_in_data\[0\]$/s/LAYER M[0-9]* ;/LAYER M8 ;/
/^  PIN scan_out\[9\]$/,/^  END scan_out\[9\]$/d
s/^  SIZE [0-9.]* BY /  SIZE 300 BY /
