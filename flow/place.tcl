set settings_through place
source flow/config.tcl
source flow/timing.tcl
source flow/scan.tcl
set_thread_count $threads
read_db $build_dir/pdn.odb
untie_gate_enables
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Placement repairs against full mode, the tightest, with scan_en left free so
# that the chains' shift paths are timed too.
set hle_flow_scan_free 1
read_sdc flow/sdc/hle_full.sdc
set_dont_use $dont_use_cells
set port_buffer BUFx4_ASAP7_75t_L
set port_clock_buffer BUFx6f_ASAP7_75t_SL

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
scan_stitch_chains

# PORT BUFFERS
# Every switching port gets a buffer of its own next to its pin, the scan ports
# too, once they are stitched. buffer_ports leaves out clock inputs and inputs
# under case analysis, which get theirs from insert_buffer. lclk is left to the
# tree builder, whose root buffer it gets.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] eq "lclk"} {
    continue
  }
  set loads [$net getITerms]
  set buffered [expr {[llength $loads] == 1}]
  foreach iterm $loads {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {[llength $loads] > 0 && !$buffered} {
    regsub -all {[][]} port_[$bterm getName] _ name
    insert_buffer -buffer_cell $port_clock_buffer -net [get_nets [$net getName]] -buffer_name $name -net_name $name
    incr port_buffers
  }
}
puts "place: $port_buffers more input buffers by insert_buffer"

# RESET DELAY
# In shift mode the tester releases the resets at the mean register clock
# arrival, and the reset synchronizers sit at the far end of the eclk tree, so
# removal failed by 47 ps in the first full run. Delay cells behind each reset
# port buffer move the release out of the removal window. The functional modes
# give the resets 888 ps.
# Their supply pins are connected before dont_touch, which global_connect
# respects.
set reset_delays {}
foreach port {erst_n lrst_n crst_n} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set buffer [[[lindex [$port_net getITerms] 0] getInst] getName]
  set net [get_nets -of_objects [get_pins $buffer/Y]]
  for {set i 1} {$i <= $reset_delay_cells} {incr i} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set delay [insert_buffer -buffer_cell $reset_delay_cell -net $net -load_pins $loads \
      -buffer_name ${port}_delay$i -net_name ${port}_delay$i]
    lappend reset_delays $delay
    set net [get_nets -of_objects [get_pins [get_full_name $delay]/Y]]
  }
}
global_connect
foreach delay $reset_delays {
  set_dont_touch $delay
}

global_placement -incremental -timing_driven -density $place_density

# REPAIR
# Synthesis maps to LVT only. Timing repair may move cells to SLVT where a path
# needs it, within the share that the requirements allow.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -sequence "unbuffer,vt_swap,sizeup,swap,buffer"

# TIE CELLS
# Synthesis leaves one tie cell of each value for the whole netlist, and the
# TIEHI then drives the set pins of every reset flop and the free-running gate
# enables (464 loads over the core, 5.2 ns of slew on the routed F4). No repair
# splits a tie net, so each load gets a tie cell of its own beside it. The gate
# enables are tied again first so that they get theirs too.
retie_gate_enables
repair_tie_fanout -separation $tie_separation [join $tie_hi /]
repair_tie_fanout -separation $tie_separation [join $tie_lo /]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SLVT SHARE
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
}
set share [expr {double($slvt) / $cells}]
puts [format "place: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100 * $share}]]
if {$share > $slvt_share_max} {
  error "place: SLVT share [format %.3f $share] over $slvt_share_max"
}

# Repair buffers and tie cells come without supply connections.
global_connect

write_db $build_dir/place.odb
write_verilog $build_dir/place.v
