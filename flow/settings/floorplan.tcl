# FLOORPLAN
set core_utilization 0.52              ;# standard cells and macros over the core
set core_aspect 1.3                    ;# height over width

# The outline is fixed at RTL freeze (commit c6d2b9c), at 52% of that
# synthesis's cells and macros, and no longer follows the synthesized area.
set frozen_cell_area 17975.1           ;# um2
set core_width 163.080
set core_height 212.220
set core_margin 2.16                   ;# die edge to core, four rows
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_halo 2.0

# MACROS
set macro_edge_channel 14.0            ;# clear of the memory pins on the west and east edges
set macro_pin_halo 5.0                 ;# room for hold buffers along a macro's pin edge
set fifo_channel 12.0                  ;# between pairs of FIFO macros
set fifo_row_gap 4.0
set stash_channel 10.0                 ;# beside each stash pin edge
set clock_root_gap 24.0                ;# between the stash pairs, below the clock pins
set m4_pitch 0.048
set clock_root_pattern u_clocks.*     ;# selector gates and merge, free and root gates
set clock_root_cells {^(ICG|NOR3|INVx6|BUF)}
set clock_root_count 10
set clock_root_width 8.0

# PINS
set pin_layers_west_east {M4 M6}
set pin_layers_north_south {M5 M7}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M5                  ;# trunks only, leaf nets route as signals
set clock_wire_layer M5

# SCAN
set scan_swap {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_chains 16
set scan_not_last *sync*               ;# no chain ends on a synchronizer stage
set scan_domain_order {lclk eclk cclk mclk_hi mclk_lo}
set scan_share_min 0.95                ;# scan flops over edge-triggered flops without asynchronous pins
