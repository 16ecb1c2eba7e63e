# Metal2 carries the cells' pin access, so it gets the largest reserve. Set only now, because
# the placer reads the same figures and would spread cells for them. Reserves of 0.65 and 0.5
# on Metal2 and Metal3 left a third of Metal2 and global routing never cleared its overflow
# (runs a and b), so the reserves are 0.35 and 0.3.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
