set settings_through repair
source flow/config.tcl
source flow/timing.tcl
set mode $::env(MODE)
set_thread_count $threads
read_db $build_dir/$::env(REPAIR_FROM).odb
untie_gate_enables

# CORNERS
# Each corner has its own cell Liberty. The macros have a typical view only,
# which both corners read. Setup is repaired with the slow corner alone, since
# the same repair with both loaded took five times as long per move.
set corners $::env(REPAIR_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [corner_libs $corner] [corner_macro_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The port budgets count from the mean clock arrival, which the tree has now set.
set clock_tree_built 1
set hle_flow_scan_free 1
read_sdc flow/sdc/hle_$mode.sdc
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Hold buffers may be the kit's delay cells, which the list above keeps from
# synthesis and placement.
unset_dont_use [get_lib_cells $hold_cells]

# MACRO HOLD MARGIN
# The SRAM inputs need about 50 ps more hold than their typical view states,
# at every corner: the repair sees it as uncertainty at their clock pins. Shift
# mode leaves it out. Its repair cannot see full-mode setup, and with the margin
# it put 165 ps of delay cells on the FIFO read enables, which then missed
# full-mode setup by 144 ps at global route. The memories hold nothing that a
# scan shift needs.
if {$mode ne "shift"} {
  set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input && is_clock"]
  set_clock_uncertainty -hold $macro_hold_margin_ps $macro_clock_pins
}

# REPAIR
if {$::env(REPAIR_SETUP)} {
  repair_design
  repair_timing -setup -setup_margin $cts_setup_margin_ps -sequence "unbuffer,vt_swap,sizeup,swap,buffer"
}
# The repair stops with RSZ-0060 at its buffer limit. What it repaired up to
# there stands, and the summary below shows what is left.
if {$::env(REPAIR_HOLD)} {
  if {[catch {repair_timing -hold -hold_margin $hold_margin_ps} message]} {
    puts "repair: hold repair stopped: $message"
  }
}

detailed_placement
check_placement

puts [format "repair: %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f, worst of both corners" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

retie_gate_enables
write_db $build_dir/$::env(REPAIR_TO).odb
