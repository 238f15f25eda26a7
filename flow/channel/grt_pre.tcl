# Global-route capacity by layer, set just before global routing so that placement never reads it.
# The first global route (flat 0.25) used M2 to 40% and M3 to 50% but M6 to 1%, and detailed
# routing then spent 40 minutes in its first pass on 22,427 violations, mostly M2 end-of-line
# keep-outs and shorts. Less capacity on M2 and M3 moves the longer wires up to M4 to M6.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.1
