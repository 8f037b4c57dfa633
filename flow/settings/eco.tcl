# ECO
set eco_hold_margin_ps 5
set eco_setup_margin_ps 25             ;# round 2 of F3 left +10.1 ps and lost 13 to its own reroute
set eco_electrical_margin 10           ;# percent, slew and capacitance
