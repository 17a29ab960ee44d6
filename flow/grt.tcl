# LAYER ADJUSTMENTS
# With the platform's 0.25 on every layer, global routing put 40% of M2 and 33% of M3 to use and
# left M5 and M7 nearly empty, and detailed routing spent 3.5 h clearing M2 end-of-line and spacing
# faults. Lower layers are derated harder so that longer nets climb.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15
