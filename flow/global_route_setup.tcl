# Layers of global routing

source [file join $::env(MSR_ROOT) tools bus_layers.tcl]

# M6 holds no cell pins and no power, only the buses' long runs and the clock trunks. In the
# densest part of the north band the routed layout of 1.0 had 58% of the M6 track length in wire
# and one via landing for every 0.05 um2 on M6, which takes about 12% of its tracks. The
# stock quarter takes three of the eight or nine tracks that an M6 gcell edge holds, so M6 is
# derated by one track instead.
set_global_routing_layer_adjustment M6 0.10
