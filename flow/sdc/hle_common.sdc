# Times in ps and loads in fF, the units of the kit's Liberty.

# SOURCE CLOCKS
create_clock -name mclk_hi -period 938 [get_ports mclk_hi]
create_clock -name mclk_lo -period 1250 [get_ports mclk_lo]
create_clock -name lclk -period 888 [get_ports lclk]
create_clock -name cclk -period 5000 [get_ports cclk]

# ENGINE CLOCK
# eclk starts at the output inverter of the glitch-free selector's merge and
# follows the source that the mode selects.
set selector_driver [get_cells -filter "ref_name =~ INV*" *clock_select*eclk_driver]
if {[llength $selector_driver] != 1} {
  error "hle_common.sdc: the selector's eclk driver is not found"
}
set selector_out [get_pins -of_objects $selector_driver -filter "direction == output"]
create_generated_clock -name eclk -combinational \
  -source [get_ports $eclk_source] -master_clock $eclk_source $selector_out

# The selector passes one source at a time. The other source's gate is held shut
# while the engine runs, so its clock is stopped there and reaches only its own
# synchronizers.
set idle_gate [get_cells -filter "ref_name =~ ICG*" *clock_select*gate*[string range $eclk_idle_source 5 end]]
set_sense -type clock -stop_propagation -clocks [get_clocks $eclk_idle_source] \
  [get_pins -of_objects $idle_gate -filter "direction == output"]

# Below the selector the engine registers are clocked by eclk alone. The source
# clock stops at the loads of the selector output, not on the output itself,
# where eclk takes its source latency from it.
set selector_loads [get_pins -of_objects [get_nets -of_objects $selector_out] -filter "direction == input"]
set_sense -type clock -stop_propagation -clocks [get_clocks $eclk_source] $selector_loads

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks {mclk_hi lclk}]
set_clock_uncertainty -setup 40 [get_clocks mclk_lo]
set_clock_uncertainty -setup $eclk_setup_uncertainty [get_clocks eclk]
set_clock_uncertainty -setup 150 [get_clocks cclk]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
# The kit has slow and fast Liberty for the cells; the macros have a typical view
# only, so they get twice the cells' derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x256 fakeram_256x128} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# TEST CONTROLS
# Functional modes run with test_mode low: every clock mux selects its own clock
# and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# The tester clock is held low outside scan test.
set_case_analysis 0 [get_ports tclk]

# The flow leaves scan_en free so that repair also sees the chains' shift paths.
if {![info exists ::hle_flow_scan_free]} {
  # Shift is off in the functional modes.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# MEMORY CHANNELS
source /opt/signoff/sdc.tcl
set engine [at_mean_arrival eclk]
set memory_inputs [get_ports {mem*_rdata[*]}]
set memory_outputs [get_ports {mem*_cmd_* mem*_clk_sel}]
set_input_delay {*}$engine -max $memory_budget $memory_inputs
set_input_delay {*}$engine -min 0 $memory_inputs
set_output_delay {*}$engine -max $memory_budget $memory_outputs
set_output_delay {*}$engine -min 0 $memory_outputs

# The controllers' clock acknowledges are asynchronous and enter two-flop
# synchronizers: bound the wire to one engine cycle and check no hold.
set_max_delay -ignore_clock_latency $eclk_period -from [get_ports mem*_clk_ack]
set_false_path -hold -from [get_ports mem*_clk_ack] ;# asynchronous input, no hold relation to any clock

# LINK
set link [at_mean_arrival lclk]
set link_inputs [get_ports {lnk_req_valid lnk_req_op[*] lnk_req_key[*] lnk_req_result[*] lnk_req_tag[*] lnk_rsp_ready}]
set link_outputs [get_ports {lnk_req_ready lnk_rsp_valid lnk_rsp_tag[*] lnk_rsp_result[*] lnk_rsp_status[*]}]
set_input_delay {*}$link -max 445 $link_inputs
set_input_delay {*}$link -min 0 $link_inputs
set_output_delay {*}$link -max 445 $link_outputs
set_output_delay {*}$link -min 0 $link_outputs

# CONTROL
set control [at_mean_arrival cclk]
set control_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set control_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$control -max 2750 $control_inputs
set_input_delay {*}$control -min 0 $control_inputs
set_output_delay {*}$control -max 2750 $control_outputs
set_output_delay {*}$control -min 0 $control_outputs

# RESETS
# Resets assert asynchronously into their synchronizers: bound the wire to the
# shortest period and check no hold.
set_max_delay -ignore_clock_latency 888 -from [get_ports {erst_n lrst_n crst_n}]
set_false_path -hold -from [get_ports {erst_n lrst_n crst_n}] ;# asynchronous assertion, no hold relation to any clock

# SCAN PORTS
# Chains shift only with scan_en high, which the functional modes hold low, so
# the scan ports carry no functional path and belong to no clock here. Bound
# their wires to one engine cycle and check no hold.
set_max_delay -ignore_clock_latency $eclk_period -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]] ;# scan input, no functional clock
set_max_delay -ignore_clock_latency $eclk_period -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]] ;# scan output, no functional clock

# CROSSINGS
# Every crossing between asynchronous clocks ends in a two-flop synchronizer,
# behind a Gray pointer or a handshake. Each is bounded by the shorter of the
# two periods without clock latency, so that a pointer change settles within
# one cycle of either clock, and has no hold check. The scan chains take the
# clocks in the order lclk, eclk, cclk, mclk_hi, mclk_lo, so their scan inputs
# cross only where these bounds already stand.
# Ingress write pointer and egress read pointer into the engine, asynchronous.
set_max_delay -ignore_clock_latency 888 -from [get_clocks lclk] -to [get_clocks eclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks eclk] ;# no hold relation between asynchronous clocks
# Egress write pointer and ingress read pointer to the link side, asynchronous.
set_max_delay -ignore_clock_latency 888 -from [get_clocks eclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks eclk] -to [get_clocks lclk] ;# no hold relation between asynchronous clocks

# Register request into the engine, asynchronous.
set_max_delay -ignore_clock_latency $eclk_period -from [get_clocks cclk] -to [get_clocks eclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks eclk] ;# no hold relation between asynchronous clocks
# Register acknowledge and read data back to control, asynchronous.
set_max_delay -ignore_clock_latency $eclk_period -from [get_clocks eclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks eclk] -to [get_clocks cclk] ;# no hold relation between asynchronous clocks

# Control registers into the selector's mclk_hi synchronizer, asynchronous.
set_max_delay -ignore_clock_latency 938 -from [get_clocks cclk] -to [get_clocks mclk_hi]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks mclk_hi] ;# no hold relation between asynchronous clocks

# Selector handshake, mclk_hi gate enable seen in mclk_lo, asynchronous.
set_max_delay -ignore_clock_latency 938 -from [get_clocks mclk_hi] -to [get_clocks mclk_lo]
set_false_path -hold -from [get_clocks mclk_hi] -to [get_clocks mclk_lo] ;# no hold relation between asynchronous clocks
# Selector handshake, mclk_lo gate enable seen in mclk_hi, asynchronous.
set_max_delay -ignore_clock_latency 938 -from [get_clocks mclk_lo] -to [get_clocks mclk_hi]
set_false_path -hold -from [get_clocks mclk_lo] -to [get_clocks mclk_hi] ;# no hold relation between asynchronous clocks

# The running source's gate enable reaches the mode control through a two-flop
# synchronizer. It is launched on the selector's side clock, about 250 ps ahead
# of eclk at the registers, so it is bounded as a crossing.
set_max_delay -ignore_clock_latency $eclk_period -from [get_clocks $eclk_source] -to [get_clocks eclk]
set_false_path -hold -from [get_clocks $eclk_source] -to [get_clocks eclk] ;# running source enable into u_mode_ctrl.u_selector_sync only: an early capture moves its synchronized edge by one cycle, checked by SELECTOR SYNC in tests/eclk_pulse_check.sv

# eclk and its own source are one clock. The idle source is asynchronous to it.
# Select into the idle source's synchronizer, asynchronous.
set_max_delay -ignore_clock_latency 938 -from [get_clocks eclk] -to [get_clocks $eclk_idle_source]
set_false_path -hold -from [get_clocks eclk] -to [get_clocks $eclk_idle_source] ;# no hold relation between asynchronous clocks
# Idle source's gate enable into the mode control, asynchronous.
set_max_delay -ignore_clock_latency 938 -from [get_clocks $eclk_idle_source] -to [get_clocks eclk]
set_false_path -hold -from [get_clocks $eclk_idle_source] -to [get_clocks eclk] ;# no hold relation between asynchronous clocks
