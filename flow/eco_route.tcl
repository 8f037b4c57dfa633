set settings_through route
source flow/config.tcl
set_thread_count $threads
set whole_marker $build_dir/$::env(ECO_TO).whole
if {![file exists $whole_marker]} {
  puts "eco_route: $::env(ECO_TO) was routed in its round"
  exit
}
read_db $build_dir/$::env(ECO_TO).odb
set report_dir $build_dir/reports

# WHOLE ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set drc_report $report_dir/$::env(ECO_TO)_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
if {![file exists $drc_report]} {
  error "eco_route: no route report $drc_report"
}
set fh [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $fh]]
close $fh
if {$violations != 0} {
  error "eco_route: $::env(ECO_TO) ends with $violations violations ($drc_report)"
}
puts "eco_route: $::env(ECO_TO) routed whole, no violation"
write_db $build_dir/$::env(ECO_TO).odb
file delete $whole_marker
