set out_dir $::env(MODEL_OUT)
file mkdir $out_dir
set failures {}

# WRAPPER
# A top with the block's own ports, which instantiates the model once.
set file [open $::env(MODEL_NETLIST)]
set netlist [read $file]
close $file
set declarations {}
foreach {- direction range name} [regexp -all -line -inline {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $netlist] {
  lappend declarations [list $direction [string trim $range] $name]
}

# Port bits that no cell pin connects to, which the model cannot time.
set connected {}
foreach {- net} [regexp -all -inline {\.\w+\(([a-z]\w*(?:\[\d+\])?)\)} $netlist] {
  dict set connected $net 1
}
unset netlist
set wrapper [open $out_dir/hle_top.v w]
puts $wrapper "module hle_top ([join [lmap port $declarations {lindex $port 2}] {, }]);"
foreach port $declarations {
  puts $wrapper "  [join $port { }];"
}
puts $wrapper "  hle u_hle ([join [lmap port $declarations {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# MODEL
set file [open $::env(MODEL_LIB)]
set library [read $file]
close $file
if {[string first "typical-only" $library] < 0} {
  lappend failures "no estimate caveat in the model"
}
set references {}
foreach {- clock pin register early late mean} [regexp -all -inline \
    {reference (\w+) pin (\w+) register (\S+) early (\S+) late (\S+) mean (\S+)} $library] {
  dict set references $clock [dict create pin $pin early $early late $late mean $mean]
  if {![regexp "pin\\(\"$pin\"\\) \{\\s*direction : input;\\s*clock : true;" $library]} {
    lappend failures "clock pin $pin is not marked as a clock"
  }
}
if {[dict size $references] != 3} {
  error "model_top: [dict size $references] reference registers in the model, expected eclk, lclk and cclk"
}
read_liberty $::env(MODEL_LIB)

# The input ports' driving cell, at the model's corner.
set kit [dict get {slow SS fast FF} $::env(MODEL_CORNER)]
read_liberty [glob $::env(FLOW_BUILD)/lib/asap7sc7p5t_INVBUF_LVT_${kit}_*.lib]
read_verilog $out_dir/hle_top.v
link_design hle_top

# CONSTRAINTS OF THE MODE
# Periods, uncertainty and port budgets from the block's constraints. The
# budgets count from each clock's mean arrival at the port registers, which the
# model gives for this corner; virtual clocks with that latency launch the
# inputs and capture the outputs, and the real clock reaches the model's clock
# pin. The real clock is propagated, because OpenSTA subtracts the model's clock
# tree path from an ideal clock at the pin.
set file [open $::env(MODEL_SDC)]
set sdc [read $file]
close $file
set periods {}
foreach {- name period} [regexp -all -inline {create_clock -name (\w+) -period (\S+)} $sdc] {
  dict set periods $name $period
}
if {[regexp {create_generated_clock -name eclk -source \[get_ports \{(\w+)\}\]} $sdc -> eclk_source]} {
  dict set periods eclk [dict get $periods $eclk_source]
}
set top [open $out_dir/hle_top.sdc w]
# The block's own timing reads an output's setup against the reference
# register's late latency, not its early one. Outputs are captured at the late
# latency in hold too, because the model keeps only the late clock-to-output
# time.
dict for {clock reference} $references {
  set period [dict get $periods $clock]
  set early [dict get $reference early]
  set late [dict get $reference late]
  puts $top "create_clock -name $clock -period $period \[get_ports {[dict get $reference pin]}\]"
  puts $top "set_propagated_clock \[get_clocks {$clock}\]"
  puts $top "create_clock -name ${clock}_inputs -period $period"
  puts $top "set_clock_latency -min $early \[get_clocks {${clock}_inputs}\]"
  puts $top "set_clock_latency -max $late \[get_clocks {${clock}_inputs}\]"
  puts $top "create_clock -name ${clock}_outputs -period $period"
  puts $top "set_clock_latency $late \[get_clocks {${clock}_outputs}\]"
  foreach {- check value} [regexp -all -inline "set_clock_uncertainty -(setup|hold) (\\S+) $clock\\n" $sdc] {
    puts $top "set_clock_uncertainty -$check $value \[get_clocks {$clock ${clock}_inputs ${clock}_outputs}\]"
  }
}
set budgeted {}
foreach {line direction delay clock side port} [regexp -all -line -inline \
    {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$} $sdc] {
  puts $top "set_${direction}_delay $delay -clock \[get_clocks {${clock}_${direction}s}\] -$side -add_delay \[get_ports {$port}\]"
  dict set budgeted $port [list $direction $clock]
}
foreach line [regexp -all -line -inline {^set_load .*$|^set_timing_derate -(early|late) \S+$} $sdc] {
  if {[string match set_* $line]} {
    puts $top $line
  }
}

# Budgeted inputs keep the block's driving cell, so that the top counts the
# driver into the model's pin as the flat block does. The clock ports go
# without it, as in the session that wrote the model.
foreach {line port} [regexp -all -line -inline {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $sdc] {
  if {[dict exists $budgeted $port] && [lindex [dict get $budgeted $port] 0] eq "input"} {
    puts $top $line
  }
}
close $top
read_sdc $out_dir/hle_top.sdc

# ARCS OF EVERY BUDGETED PORT
# An input needs a setup and a hold check against its clock, an output a
# clock-to-output arc, or its budget times nothing.
set unconnected {}
dict for {port budget} $budgeted {
  lassign $budget direction clock
  if {![dict exists $connected $port]} {
    lappend unconnected $port
    continue
  }
  foreach side {max min} {
    set paths [expr {$direction eq "input" ? [find_timing_paths -from [get_ports $port] -path_delay $side]
                                           : [find_timing_paths -to [get_ports $port] -path_delay $side]}]
    set timed 0
    foreach path_end $paths {
      if {![$path_end is_unconstrained]} {
        incr timed
      }
    }
    if {!$timed} {
      lappend failures "$direction $port has no $side path against $clock"
    }
  }
}

# SLACK BY CLOCK
set timing [open $out_dir/timing.txt w]
foreach {check side} {setup max hold min} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1] {
    set clock [$path_end target_clk]
    if {$clock eq "NULL"} {
      continue
    }
    set name [regsub {_(inputs|outputs)$} [get_name $clock] {}]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  dict for {name slack} $worst {
    puts $timing [format "%s %s %.1f" $check $name $slack]
  }
}
close $timing

# SLACK BY PORT
set ports [open $out_dir/ports.txt w]
foreach name [dict keys $budgeted] {
  set port [get_ports $name]
  puts $ports [format "port %s %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
close $ports

foreach failure [lrange $failures 0 19] {
  puts "model_top: FAIL $failure"
}
puts "model_top: $::env(MODEL_LIB), [dict size $budgeted] budgeted ports, [llength $unconnected] of them unconnected inside: $unconnected"
puts "model_top: [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}
