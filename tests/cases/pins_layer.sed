# parent_out_ready on M6 instead of its own layer
/^  PIN parent_out_ready$/,/^  END parent_out_ready$/s/LAYER M[0-9]* ;/LAYER M6 ;/
