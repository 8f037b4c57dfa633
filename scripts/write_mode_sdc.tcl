source flow/config.tcl
source flow/timing.tcl
set_thread_count 1
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# Read on the final layout at one corner and written out whole, so the copy
# needs no other file and the port budgets name their reference registers.
read_db $::env(VIEW_DB)
untie_gate_enables
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)
set clock_tree_built 1
read_sdc flow/sdc/hle_$mode.sdc
write_sdc -no_timestamp $::env(VIEW_OUT)
