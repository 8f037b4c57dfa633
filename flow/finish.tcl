source flow/config.tcl
set_thread_count $threads
read_db $build_dir/eco_vt.odb
set final_dir $build_dir/final
file mkdir $final_dir

# SUPPLY PINS
# global_connect leaves the supply pins of dont_touch cells as they are, and
# the reset delay cells of runs before this line got dont_touch first.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# CHECKS
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# NET NAMES
# A Verilog module cannot hold a cell and a net of one name, and Yosys stops
# reading such a netlist. The clock-tree and scan-enable steps name each new
# buffer and the net it drives alike (752 nets in F4), so those nets take a
# suffix before any view is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from the cell of the same name"

# VIEWS
# The GDS is streamed from the DEF by KLayout, the netlist leaves out fill
# and tap cells, and the abstract covers every layer that the block uses.
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $physical_cells $final_dir/$design.v
write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
