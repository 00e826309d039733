# metal-only ECO
# The touched nets are routed on these layers alone, with every other wire held.
set eco_signal_layers M2-M4
set eco_top_routing_layer M4
