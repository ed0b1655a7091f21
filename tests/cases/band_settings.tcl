# Flow settings for the hand-made partition layouts
set planned_utilization 0.530
set macro_halo          2.000
set max_routing_layer   M6
