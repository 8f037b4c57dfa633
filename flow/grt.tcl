set settings_through grt
source flow/config.tcl
source flow/timing.tcl
set_thread_count $threads
read_db $build_dir/repair.odb
untie_gate_enables

# SLOW CORNER
# Setup is repaired here with the slow corner alone, which is five times
# faster per move than with both corners. Hold was repaired after the tree at
# both corners and is judged again, with extracted parasitics, in the ECO stage.
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

# LAYERS
# Signals on M2 to M7, clock trunks on M5 to M7, supplies on M8 and M9. The
# lower layers lose more capacity to pin access and the M5 straps.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router tells trunks from leaf nets by the clocks, so the SDC comes first.
set clock_tree_built 1
set hle_flow_scan_free 1
read_sdc flow/sdc/hle_full.sdc
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]

# LINK MUX COPY INPUTS
# The copy of the link test mux sits at the link registers on the south edge,
# and its select and tclk inputs come from the north. Those nets are constant
# in the functional modes, so repair_design leaves them, and their slew was
# up to 557 ps against 320. Each gets repeaters every 50 um or so.
set block [ord::get_db_block]
set link_copy [$block findInst u_clocks.u_link_mux.u_copy]
lassign [$link_copy getLocation] copy_x copy_y
foreach pin {A2 B1 B2} {
  set net [[$link_copy findITerm $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found driver_x driver_y
  } else {
    set box [lindex [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] 0]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set length [expr {(abs($driver_x - $copy_x) + abs($driver_y - $copy_y)) / 1000.0}]
  set count [expr {int($length / 50.0)}]
  set load "u_clocks.u_link_mux.u_copy/$pin"
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {double($i) / ($count + 1)}]
    set x [expr {($copy_x + ($driver_x - $copy_x) * $fraction) / 1000.0}]
    set y [expr {($copy_y + ($driver_y - $copy_y) * $fraction) / 1000.0}]
    set name link_copy_${pin}_$i
    set net [get_nets -of_objects [get_pins $load]]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net $net -load_pins [get_pins $load] \
      -location [list $x $y] -buffer_name $name -net_name $name]
    puts "grt: repeater [get_full_name $buffer]"
    set load [get_full_name $buffer]/A
  }
  puts [format "grt: link mux copy %s, %.1f um from its driver, %d repeaters" $pin $length $count]
}
detailed_placement

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# TIMING ON THE ROUTE
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ELECTRICAL REPAIR
# Slew and capacitance are repaired on the routed wires with a margin, since
# long nets grew further at detailed route: the scan enable's branches to the
# clock gates reached 404 ps against 320 after the first full run. The block
# is then routed again from the start: the same repair inside an incremental
# route stopped the router with GRT-0228 at its next update.
repair_design -slew_margin $grt_electrical_margin -cap_margin $grt_electrical_margin
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $report_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# SETUP REPAIR ON THE ROUTE
# Only the paths that the routed wires made fail are repaired here. The block
# is then routed again from the start, since the incremental route after this
# repair stopped with GRT-0116 on a route whose full run had no overflow.
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0 -sequence "unbuffer,vt_swap,sizeup,swap,buffer"
  detailed_placement
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/grt_congestion_repair.rpt -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
puts [format "grt: full slow setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

retie_gate_enables
write_db $build_dir/grt.odb
