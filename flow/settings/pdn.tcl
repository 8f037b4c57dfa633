# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set strap_pitch 10.8                   ;# each net, on M5 and M9
set strap_offset 2.0
set m5_strap_width 0.12
set m8_strap_pitch 5.4                 ;# each net
set m8_strap_width 0.6                 ;# the M6 pad of an M5-to-M8 stack is as tall, against 0.64 at most
set m9_strap_width 1.6
set m6_m7_cut_pitch 0.078              ;# V6 spacing in via stacks
set m8_m9_cut_pitch 0.114
set macro_strap_pitch 1.2              ;# each net, over the macros
set macro_grid_halo 0.5
