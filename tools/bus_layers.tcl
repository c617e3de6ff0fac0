# Layer pair of each planned bus, before global placement (the router's per-net layer setting)

source [file join $::env(MSR_ROOT) flow bus_nets.tcl]

foreach bus [bus_plan] {
    lassign $bus name pattern layers
    set nets {}
    foreach net [bus_nets $pattern] {
        lappend nets [sta::find_net [$net getName]]
    }
    set_net_routing -layers [join [lsort $layers] -] $nets
    puts "bus $name: [llength $nets] nets on [join [lsort $layers] -]"
}
