# Over a bank M6 is the only layer that runs east-west, and the words between the middle gap and the
# west channel cross bank 5 there. M6 has few pins to reach, so it keeps 10% of its tracks in reserve
# instead of the platform's 25%.
set_global_routing_layer_adjustment M6 0.10
