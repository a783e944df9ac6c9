# Layer adjustments for global routing
# M2 and M3 carry the cells' pin access and rails, so they keep the platform's derating. M4 to M7
# have no cell pins and take only a small one, which leaves the spine's through wires about a
# tenth more room. Set here rather than at the floorplan, where the placer would read them too.
# The horizontal M4 and M6 take 0.10 and 0.05: with 0.15 and 0.10, one placement ended its global
# route with five spine cells one track over on those layers, west of the centre channel, after 30
# iterations that did not converge.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.10


# Wire capacitance
# Extraction of the first routed top read 1.32 times the capacitance that the platform's values give
# on the long nets, two thirds of it coupling between the spine's buses. The global route estimate
# takes per-layer values fitted to that extraction over 8,488 nets, with the platform's resistance.
set_layer_rc -layer M2 -capacitance 0.182
set_layer_rc -layer M3 -capacitance 0.150
set_layer_rc -layer M4 -capacitance 0.223
set_layer_rc -layer M5 -capacitance 0.161
set_layer_rc -layer M6 -capacitance 0.233
