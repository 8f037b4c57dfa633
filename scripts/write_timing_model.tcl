source flow/config.tcl
source flow/timing.tcl
set_thread_count 1
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# ONE CORNER
# With several corners loaded, every model would get the slow clock-to-output.
read_db $::env(VIEW_DB)
untie_gate_enables
set kit_corner [dict get {slow SS fast FF} $corner]
foreach lib [concat [kit_libs L $kit_corner] [kit_libs SL $kit_corner] $macro_libs] {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS WITHOUT INPUT DRIVERS
# The copies define eclk on its source port and set no driving cell.
set clock_tree_built 1
read_sdc $::env(VIEW_SDC_DIR)/hle_$mode.sdc

# REFERENCE REGISTERS
# Port budgets count from the register nearest the mean clock arrival. Its
# early and late latency at this corner go into the model, so that a top level
# can place the block's external delays against the clock pin.
set references {}
foreach clock {eclk lclk cclk} {
  set pin [lindex [at_mean_arrival $clock] end]
  set vertex [lindex [$pin vertices] 0]
  set early [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
  set late [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
  set source [get_full_name [get_property [get_clocks $clock] sources]]
  lappend references [format "reference %s pin %s register %s early %.1f late %.1f mean %.1f" \
    $clock $source [get_full_name $pin] $early $late [mean_clock_arrival $clock]]
}

# PORT BUDGETS
# Read back from the constraints as this session holds them.
set constraints $::env(VIEW_OUT).sdc
write_sdc -no_timestamp $constraints
set budgets {}
set file [open $constraints]
while {[gets $file line] >= 0} {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*\[get_ports \{([a-z0-9_]+)} \
         $line -> direction delay clock side port]} {
    dict lappend budgets [format "%s %s %s %g" $clock $direction $side $delay] $port
  }
}
close $file
file delete $constraints
if {![dict size $budgets]} {
  error "write_timing_model: no port budgets in the constraints of $mode"
}

# OCV OF THE INPUT ARCS
# write_timing_model leaves the SDC's timing derates out, so the models read
# the link inputs up to 31.5 ps optimistic. Each input port's setup and hold
# constraints get what the derates take from its worst path inside the block:
# the change of the port's slack with and without them, less the change of the
# reference register's arrival, which the notes below carry with the derates.
proc input_slacks {side} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    set slack [get_property $port [dict get {max slack_max min slack_min} $side]]
    if {$slack ne "INF" && $slack ne ""} {
      dict set slacks [get_full_name $port] $slack
    }
  }
  return $slacks
}

proc reference_arrivals {} {
  set arrivals {}
  foreach clock {eclk lclk cclk} {
    set vertex [lindex [[lindex [at_mean_arrival $clock] end] vertices] 0]
    dict set arrivals $clock [list \
      [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]] \
      [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]]
  }
  return $arrivals
}

set derated_setup [input_slacks max]
set derated_hold [input_slacks min]
set derated_references [reference_arrivals]

# MODEL
set raw $::env(VIEW_OUT).raw
write_timing_model -library_name hle_${mode}_$corner -cell_name hle $raw

unset_timing_derate
set plain_setup [input_slacks max]
set plain_hold [input_slacks min]
set plain_references [reference_arrivals]

# The budget clock of a port gives the reference register. A port without a
# budget (an asynchronous input) keeps the whole change.
set port_clock {}
dict for {key ports} $budgets {
  foreach port $ports {
    dict set port_clock $port [lindex $key 0]
  }
}
set adders {}
foreach {side derated plain} [list setup $derated_setup $plain_setup hold $derated_hold $plain_hold] {
  dict for {port slack} $derated {
    if {![dict exists $plain $port]} {
      error "write_timing_model: $port has a $side path with the derates only"
    }
    set change [expr {[dict get $plain $port] - $slack}]
    regsub {\[\d+\]$} $port {} bus
    if {[dict exists $port_clock $bus]} {
      set clock [dict get $port_clock $bus]
      lassign [dict get $derated_references $clock] early late
      lassign [dict get $plain_references $clock] plain_early plain_late
      set change [expr {$side eq "setup" ? $change - ($late - $plain_late) : $change - ($plain_early - $early)}]
    }
    dict set adders [list $port $side] [expr {max($change, 0.0)}]
  }
}

# NOTES IN THE MODEL
# The macros' Liberty is typical only, so the arcs behind them are estimates.
set file [open $raw]
set text [read $file]
close $file

# Constraint tables of the input pins, one value list a line.
set lines {}
set pin ""
set related ""
set type ""
set adjusted 0
set largest {0.0 none}
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*timing\(\) \{} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);)\s*$} $line -> head numbers tail] && $type in {setup_rising hold_rising}} {
    set side [dict get {setup_rising setup hold_rising hold} $type]
    set arc [list $pin $side]
    if {[dict exists $adders $arc]} {
      set adder [dict get $adders $arc]
      set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $adder}]}] ,]
      set line "$head$numbers$tail"
      incr adjusted
      if {$adder > [lindex $largest 0]} {
        set largest [list $adder "$pin $side to $related"]
      }
    }
  } elseif {[string match *values(* $line] && $type in {setup_rising hold_rising}} {
    error "write_timing_model: a constraint table of $pin spans lines: $line"
  }
  lappend lines $line
}
if {!$adjusted} {
  error "write_timing_model: no input constraint took its derate"
}
set text [join $lines \n]
set caveat "Arcs through the SRAM macros rest on their typical-only models, so their figures are estimates."
set notes [list "Timing model of hle, $mode mode, $kit_corner corner, written by write_timing_model from the final database." \
  $caveat \
  "Port budgets count from the mean clock arrival at the port registers. Times in ps." \
  [format "Input setup and hold constraints carry the 5%% OCV derate of their worst path inside the block, %d tables, largest %.1f ps (%s)." \
    $adjusted [lindex $largest 0] [lindex $largest 1]]]
lappend notes {*}$references
dict for {key ports} $budgets {
  lappend notes "budget $key ports [llength $ports] [join [lsort -unique $ports] { }]"
}
set block "/*\n[join [lmap note $notes {string cat {  } $note}] \n]\n*/\n"
set caveat_attribute "comment                        : \"$caveat\";"
if {[string first {comment                        : "";} $text] < 0 || ![string match "library (*" $text]} {
  error "write_timing_model: the model has no library group or comment attribute"
}
set text [string map [list {comment                        : "";} $caveat_attribute] $text]
set at [expr {[string first "\n" $text] + 1}]
set text [string cat [string range $text 0 $at-1] $block [string range $text $at end]]
set file [open $::env(VIEW_OUT) w]
puts -nonewline $file $text
close $file
file delete $raw
puts "write_timing_model: $::env(VIEW_OUT)"
puts [join $notes \n]
