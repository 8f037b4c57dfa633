# GLOBAL ROUTE
set grt_layer_adjustments {M2 0.35 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.1}
set grt_electrical_margin 10
