# GLOBAL ROUTE CAPACITY
# The spine's horizontal layers carry the slice links, the fabric and DRAM links and the node cache
# buses toward the middle, while the vertical layers stay two-thirds empty. M2 keeps the platform's
# quarter for pin access, and the layers above keep a tenth, as in the slice.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10
