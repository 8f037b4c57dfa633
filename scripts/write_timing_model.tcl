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

# MODEL
set raw $::env(VIEW_OUT).raw
write_timing_model -library_name hle_${mode}_$corner -cell_name hle $raw

# NOTES IN THE MODEL
# The macros' Liberty is typical only, so the arcs behind them are estimates.
set file [open $raw]
set text [read $file]
close $file
set caveat "Arcs through the SRAM macros rest on their typical-only models, so their figures are estimates."
set notes [list "Timing model of hle, $mode mode, $kit_corner corner, written by write_timing_model from the final database." \
  $caveat \
  "Port budgets count from the mean clock arrival at the port registers. Times in ps."]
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
