# layer ranges of the planned buses, whose nets flow/bus_nets.tcl finds
foreach {name layers nets} $bus_nets {
    set_net_routing -layers $layers $nets
    puts "bus layers: $name, [llength $nets] nets on $layers"
}
