set settings_through pdn
source flow/config.tcl
set_thread_count $threads
read_db $build_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row and straps on M5, M8 and M9. A rail is too
# narrow to land the large V7 and V8 cuts, so narrow M5 straps take the rails up
# to M8. They are the only supply wires in the signal layers and cost about 4%
# of the M5 tracks. The M8 straps are narrow and dense: each M5-to-M8 stack
# leaves an M6 pad as tall as the M8 strap is wide, and M6 may be at most
# 0.64 um tall (M6.W.2), which the 1.6 um straps of the first grid broke at
# every stack.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer width pitch} [list M5 $m5_strap_width $strap_pitch M8 $m8_strap_width $m8_strap_pitch \
    M9 $m9_strap_width $strap_pitch] {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $strap_offset \
    -spacing [expr {$pitch / 2 - $width}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRID
# The macros' supply pins are M4 bars across their full width. Dense M5 straps
# over each macro join every bar and reach the M8 straps above. The FIFO macros
# draw up to 8 mW each, so a macro gets about five straps a net. With a 2 um
# halo the grids of neighbouring macros overlapped and pdngen left out every
# strap in the overlap, which gave one strap a net and 63 mV of drop.
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}] -spacing [expr {$macro_strap_pitch / 2 - $m5_strap_width}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $m6_m7_cut_pitch

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build_dir/pdn.odb
