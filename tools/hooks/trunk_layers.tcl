# Trunk nets held to Metal4 and Metal5 by laypnr's set_net_routing, which its
# repairs also keep to and which new buffers on these nets take over; reads
# trunk_names from the tree stage
set_net_routing -layers Metal4-Metal5 [get_nets $trunk_names]
