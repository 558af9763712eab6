# LAYER ADJUSTMENTS
# The first detailed route of the slice left most of its violations on M2,
# where every cell pin is reached, while M4 to M6 stayed under a third full.
# Global routing therefore keeps more of M2 and M3 free for pin access and
# moves long wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.15
