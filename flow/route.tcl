set settings_through route
source flow/config.tcl
set_thread_count $threads
read_db $build_dir/grt.odb
set report_dir $build_dir/reports
file mkdir $report_dir

# FILL
# Every row is filled before detailed routing, so that the router sees the
# fill cells' rails.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

write_db $build_dir/route.odb
