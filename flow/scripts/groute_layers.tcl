# GLOBAL ROUTE CAPACITY
# The placer keeps the platform's 25% reserve on every layer. The slice's horizontal layers carry the
# buses from the pin field to the line-buffer macros in the north corners, and at 25% they showed
# thousands of single-track overflows there while M5 stayed two-thirds empty. M2 keeps its reserve
# for pin access, and the layers above give the router a smaller one.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
