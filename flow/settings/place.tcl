# PLACEMENT
set place_density 0.62
set setup_margin_ps 30                 ;# kept for legalization and the clock tree
set slvt_share_max 0.32
set reset_delay_cell HB4xp67_ASAP7_75t_L
set reset_delay_cells 2
set tie_separation 0.5                 ;# um between a tie cell and its load
