# Before the final report: resistance of the grid's M8 and M9, from the extraction rules

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
