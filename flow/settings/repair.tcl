# REPAIR AFTER THE TREE
set cts_setup_margin_ps 20
set hold_margin_ps 10
set macro_hold_margin_ps 60             ;# SRAM inputs, clock uncertainty included
set hold_cells {*/HB*xp67_ASAP7_75t_L}
