# SYNTHESIS
set lock_entries $::env(LOCK_ENTRIES)
set synth_libs [kit_libs L SS]
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_flops 8             ;# gate enables that hold at least this many flops
set abc_period_ps 938
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
