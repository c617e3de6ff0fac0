# Layers of global routing

source [file join $::env(MSR_ROOT) tools bus_layers.tcl]

# The stock derating of a quarter stands for what detailed routing cannot use of a layer, the
# cells' pins and the power grid. M6 and M7 hold no pins and no power straps (the grid's stacks
# of one column take 0.2% of them), only the buses, the clock trunks and the vias between them,
# so they are not derated. With the quarter, which takes three of the eight or nine tracks of
# an M6 gcell edge, the buses overflowed M6 in the egress bands while detailed routing still
# found room for them.
set_global_routing_layer_adjustment M6-M7 0.0
