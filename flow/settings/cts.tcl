# CLOCK TREE
set cts_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set cts_root_buffer BUFx12_ASAP7_75t_SL
set cts_cluster_size 16                ;# smaller clusters than the default, for skew
set cts_cluster_diameter 40
set clock_head_sizes {
  u_clocks.u_clock_select.u_merge NOR3x2_ASAP7_75t_SL
  u_clocks.u_clock_select.u_eclk_driver INVx6_ASAP7_75t_SL
  u_clocks.u_free_gate ICGx5_ASAP7_75t_SL
  u_clocks.u_free_buffer BUFx6f_ASAP7_75t_SL
  u_clocks.u_issue_gate.u_gate ICGx5_ASAP7_75t_SL
  u_clocks.u_compare_gate.u_gate ICGx5_ASAP7_75t_SL
  u_clocks.u_lock_gate.u_gate ICGx5_ASAP7_75t_SL
  u_clocks.u_insert_gate.u_gate ICGx5_ASAP7_75t_SL
}
set leaf_gate_cell ICGx5_ASAP7_75t_SL
set leaf_gate_max_sinks 16
set leaf_gate_max_span 20.0            ;# um, width and height of a gate's registers
set leaf_max_sinks 24                   ;# register pins on one leaf net of the tree builder
set link_copy_distance 40.0            ;# um from the link test mux

# SKEW AND INSERTION
set eclk_insertion_max_ps 420
set eclk_skew_max_ps 80
set eclk_skew_target_ps 40
set balance_buffer BUFx8_ASAP7_75t_SL
set balance_buffer_ps 22
set macro_clock_buffer BUFx8_ASAP7_75t_SL

# SCAN CHAIN ORDER
set scan_order_bin_flops 128           ;# flops taken latest clock first, along the serpentine

# SCAN ENABLE AND TEST MODE TREES
set scan_tree_ports {scan_en test_mode}
set scan_tree_leaf_cell BUFx6f_ASAP7_75t_L
set scan_tree_branch_cell BUFx8_ASAP7_75t_L
set scan_tree_repeater_cell BUFx4_ASAP7_75t_L
set scan_tree_leaf_sinks 64
set scan_tree_leaf_span 60.0           ;# um, width plus height of a leaf's sinks
set scan_tree_fanout 8                 ;# branch buffers below each branch buffer
set scan_tree_segment 50.0             ;# um, longest wire between two cells of a tree
set scan_tree_macro_halo 2.0           ;# um
set scan_tree_slew_max_ps 250          ;# SS, placement parasitics, against 320 after routing

# TREE SLEW
set tree_slew_max_ps 100               ;# SS, placement parasitics, at any load of a tree net
set tree_split_loads 8
