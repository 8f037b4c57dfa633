yosys -import
set settings_through synth
source flow/config.tcl
set out_dir $build_dir/synth
file mkdir $out_dir

# LIBRARIES AND MACROS AS BLACK BOXES
foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -lib $lib
}

# RTL
read_slang --top $design -G LOCK_ENTRIES=$lock_entries -D SYNTHESIS --ignore-assertions \
  {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# REGISTER ARRAYS
# The arrays (synchronizer stages, egress prefetch) are mapped to flops before
# synth's memory pass, which merges an array's constant-address writes
# (memory_share) and widens it into one word (opt_mem_widen), so that every
# element after the first loses its name. The RAMs are kit macros, so no other
# memory is inferred. The element nets are marked keep because opt_clean would
# otherwise name each flop after a port alias of its output (q) instead.
yosys proc
memory_collect
memory_map
select -assert-min 1 {c:$memory*}
setattr -set keep 1 {c:$memory*} %co1:+\[Q\] w:* %i

# REGISTER COPIES
# Every flop is marked keep until generic synthesis ends, because opt_merge would
# otherwise fold the fan-out copies and duplicated port registers into one flop.
# wreduce still folds register bits that share one input, and a register that
# leaves through several ports takes the ports' names only bit by bit, so those
# registers are split into single flops here.
setattr -set keep 1 t:\$*dff*
simplemap w:*.candidate6 w:*.mem_clk_sel w:*.mem_cmd_write %u %u {%ci1:+[Q]} t:\$*dff* %i

# GENERIC SYNTHESIS
# The stock full-adder map is left out and ABC runs once at the end, since that
# maps the arithmetic of the hash and counters faster on this kit.
synth -top $design -flatten -noabc -run :fine
opt -purge
synth -top $design -flatten -noabc -run fine:check
chformal -remove
delete t:\$print
renames -wire
opt -purge
setattr -unset keep t:\$_*DFF*
opt_clean -purge

# CLOCK GATES
# Enables that hold a wide register get a kit ICG. SE is tied low here and moved
# to scan_en in the scan step, so that shift reaches every flop.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
yosys rename -enumerate -pattern clock_gate_% t:$clock_gate_cell

# FLIP-FLOPS
# DFFHQx4 has no scan twin, so flops go to DFFHQN, which the scan step swaps for SDFH.
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set seq_lib [lindex $synth_libs 0]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC MAPPING
set abc_script $out_dir/abc.script
set fh [open $abc_script w]
puts $fh [join {
  "&get -n" "&st" "&dch" "&nf" "&st" "&syn2" "&if -g -K 6" "&synch2" "&nf"
  "&st" "&syn2" "&if -g -K 6" "&synch2" "&nf" "&put"
  "buffer -c" "topo" "stime -c" "upsize -c" "dnsize -c"
} "\n"]
close $fh

set abc_constraints $out_dir/abc.constr
set fh [open $abc_constraints w]
puts $fh "set_driving_cell $abc_driver"
puts $fh "set_load $abc_load_ff"
close $fh

set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $abc_constraints -D $abc_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo

# REPORTS AND NETLIST
tee -o $out_dir/check.rpt check
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/stat.rpt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
