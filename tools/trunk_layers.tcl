set_net_routing -layers [join $grade_trunk_layers -] [get_nets $trunk_nets]
puts "route: [llength $trunk_nets] trunk nets held to [join $grade_trunk_layers -]"
