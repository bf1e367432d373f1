# CHANGED NETS
# A metal revision reroutes its changed nets below met4, and the router cures
# antennas with bridges alone, since no cell may be added.
set_net_routing -layers $::metal_layers [get_nets $::metal_nets]
lappend ::metal_route_args -bridge_antennas
puts "metal: [llength $::metal_nets] changed nets kept to $::metal_layers"
