# the detailed router strays from the clock layer range on short trunk nets unless each net is held to it
set_net_routing -layers $clock_trunk_layers [get_nets [lmap net [clock_trunk_nets] { $net getName }]]
