set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set failures {}

# STANDARD SDC ONLY
# Every command is a plain SDC command, and outside braces no variable or command
# other than an object query is used.
set commands {current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
  set_sense set_clock_sense set_max_delay set_min_delay set_false_path set_multicycle_path set_input_delay
  set_output_delay set_case_analysis set_load set_driving_cell set_timing_derate set_clock_groups
  set_clock_latency set_max_transition set_max_capacitance set_max_fanout set_input_transition}
set queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins list all_inputs all_outputs all_clocks all_registers}
set file [open $::env(VIEW_SDC)]
set text [string map {"\\\n" " "} [read $file]]
close $file
set lines 0
foreach line [split $text \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  incr lines
  set bare [regsub -all {\{[^{}]*\}} $line {}]
  set command [lindex [split [string trim $bare]] 0]
  if {$command ni $commands} {
    lappend failures "not an SDC command: [string range $line 0 80]"
  } elseif {[string first {$} $bare] >= 0} {
    lappend failures "variable in: [string range $line 0 80]"
  } else {
    foreach {- query} [regexp -all -inline {\[(\S+)} $bare] {
      if {$query ni $queries} {
        lappend failures "command $query in: [string range $line 0 80]"
      }
    }
  }
}
if {!$lines} {
  lappend failures "no constraints in $::env(VIEW_SDC)"
}

# FLAT BLOCK
# The run-time copies of the kit's Liberty, as the flow and sign-off time the block.
set kit [dict get {slow SS fast FF} $corner]
foreach group {SEQ AO OA SIMPLE INVBUF} {
  foreach vt {L SL} {
    read_liberty [glob $::env(FLOW_BUILD)/lib/asap7sc7p5t_${group}_${vt}VT_${kit}_*.lib]
  }
}
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x256 fakeram_256x128} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
read_verilog $::env(VIEW_NETLIST)
link_design hle
read_spef $::env(VIEW_SPEF)
with_output_to_variable messages {
  read_sdc $::env(VIEW_SDC)
}
foreach message [split $messages \n] {
  if {[regexp {Warning|Error} $message]} {
    lappend failures "read_sdc: $message"
  }
}

# SLACK BY CLOCK
# All endpoints, and the paths that start or end at a port.
set out [open $::env(VIEW_OUT) w]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $out [format "worst %s %s setup %.1f hold %.1f" $mode $corner $setup $hold]
# A search frees the path ends of the one before, so each is read at once.
foreach {check side} {setup max hold min} {
  foreach {scope from to} [list all {} {} inputs [all_inputs -no_clocks] {} outputs {} [all_outputs]] {
    set options [list -path_delay $side]
    if {$from ne ""} {
      lappend options -from $from
    }
    if {$to ne ""} {
      lappend options -to $to
    }
    foreach path_end [find_timing_paths {*}$options] {
      set clock [$path_end target_clk]
      set group [expr {[$path_end is_path_delay] ? "path_delay" : ($clock eq "NULL" ? "none" : [get_name $clock])}]
      puts $out [format "%s %s %s %.1f" $check $scope $group [sta::time_sta_ui [$path_end slack]]]
    }
  }
}

# SLACK BY PORT
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $out [format "port %s %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
close $out

# AGAINST THE FLOW'S FINAL REPORT
# Recorded beside the figures above. OpenSTA on the written netlist and OpenROAD
# on the database need not agree to the picosecond, so this is no pass mark.
if {[info exists ::env(VIEW_REPORT)]} {
  set file [open $::env(VIEW_REPORT)]
  set summary [read $file]
  close $file
  if {![regexp {setup_wns_ps (\S+) .*hold_wns_ps (\S+)} $summary -> flow_setup flow_hold]} {
    error "read_back_sdc: no slack in $::env(VIEW_REPORT)"
  }
  set out [open $::env(VIEW_OUT) a]
  puts $out [format "flow %s %s setup %.1f hold %.1f" $mode $corner $flow_setup $flow_hold]
  close $out
}

foreach failure [lrange $failures 0 19] {
  puts "read_back_sdc: FAIL $failure"
}
puts "read_back_sdc: $::env(VIEW_SDC), $lines constraints, [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}
