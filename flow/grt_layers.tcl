# ==========================================================================
# grt_layers.tcl : global routing capacity held back on each layer
# ==========================================================================

# The platform holds 25% of every layer back for the detailed router. Pin
# access and via landings need that reserve on M2 to M4, over the cells.
# M5 to M7 carry long wires with no cell pins, and the detailed router
# closed the 06:09 layout with no violation where global routing had used
# their reserve, so they hold back 10%.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
