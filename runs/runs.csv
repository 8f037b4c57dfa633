run,commit,lock_entries,stage,wns_full_ps,wns_econ_ps,wns_shift_ps,tns_full_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,record
synth_e16,c5c7aea,16,synthesis,,,,,,,,16205,42236,lock_entries.rst
synth_e20,0dbcf44,20,synthesis,,,,,,,,17212,47634,lock_entries.rst
synth_e21,0dbcf44,21,synthesis,,,,,,,,17420,48930,lock_entries.rst
synth_e22,0dbcf44,22,synthesis,,,,,,,,17638,50240,lock_entries.rst
synth_e24,0dbcf44,24,synthesis,,,,,,,,18079,52790,lock_entries.rst
place_e22,4c9476c,22,placement,27.5,105.5,7366.1,0,-9.6,,,,53126,place_e22.rst
cts_trial_e22,4c9476c,22,clock tree (trial),,,,,,,,,,place_e22.rst
place_e22_fix,c6d2b9c,22,placement,10.9,127.8,7375.1,0,-16.1,,,,52767,backend_e22.rst
place_ci,461f57e,22,placement (CI),6.4,125.4,7362.8,0,-17.5,,,,,place_e22.rst
cts_c14,4c9476c,22,clock tree,-56.7,79.2,,-2174.9,-226.2,,,,,backend_e22.rst
repair_r2,4c9476c,22,repair after tree,-316.7,,,-8751.6,0.8,,,10993,63693,backend_e22.rst
grt_g1,4c9476c,22,global route (no repair),-84.2,,,-9768.9,-207.5,0,,,,backend_e22.rst
route_d1,4c9476c,22,detailed route (stopped),,,,,,0,11230,,,backend_e22.rst
repair_r3,c6d2b9c,22,repair after tree (stopped),-45.8,,,,,,,,,backend_e22.rst
signoff_partial_d2,2bf68b9,22,sign-off (partial) of route D2,,,,,,0,11568,10069,54671,signoff_partial_d2.rst
cts_c16,030dae3,22,clock tree,-186.9,100.5,7332.5,-41974.3,-85.2,,,,,closure_e22.rst
repair_r4,4d58c9b,22,repair after tree,-33.2,-33.2,7279.6,-415.4,2.8,,,,,closure_e22.rst
grt_g2,4d58c9b,22,global route,-2.8,,,-6.5,12.3,0,,,,closure_e22.rst
route_d3,4d58c9b,22,detailed route,,,,,,0,0,,,closure_e22.rst
eco_e1,4d58c9b,22,ECO (crashed),-55.6,,,,-6.0,0,,,,closure_e22.rst
signoff_s1,b89a975,22,sign-off of D3 (no port buffers),-42.0,,,,-184.8,0,179,,,closure_e22.rst
place_f2,7337f04,22,placement,6.4,94.5,7333.4,0,-15.0,,,,55233,closure_e22.rst
grt_f2,7337f04,22,global route,-4.3,,,-15.4,15.8,0,,,,closure_e22.rst
route_f2,50427ac,22,detailed route and ECO,-41.0,,,,-5.5,0,0,,,closure_e22.rst
signoff_s2,b89a975,22,sign-off (whole run),-65.4,23.0,7041.9,,-182.7,0,179,11290,66855,closure_e22.rst
place_k1,1d80dd3,22,placement (register copies kept),30.3,,,0,17.5,,,,,second_pass_e22.rst
grt_f3,4a36420,22,global route,0.0,,,0,-1.0,0,,,,second_pass_e22.rst
route_f3,4a36420,22,detailed route and three ECO rounds,-28.8,,,,0.4,0,0,,,second_pass_e22.rst
signoff_s3b,4a36420,22,sign-off of the F3 route before the ECO,-29.2,,,,-14.1,0,0,,,second_pass_e22.rst
signoff_s3,4a36420,22,sign-off (whole run),-2.9,31.7,6752.4,-2.9,3.1,0,0,11364,67109,second_pass_e22.rst
synth_f4,015fafd,22,synthesis (register copies kept),,,,,,,,18183,53678,closure_s4.rst
cts_t4,fa1e977,22,clock tree trial on F3's placement (eclk skew 56.0 ps SS),-164.3,,,-46790.2,-51.4,,,,,closure_s4.rst
run_f4a,5453826,22,clock tree (stopped: eclk skew 83.7 ps SS),-127.8,68.8,6808.2,-18516.2,-57.7,,,,,closure_s4.rst
place_f4,015fafd,22,placement,28.7,105.8,6853.0,0,-15.5,,,,,closure_s4.rst
cts_f4,015fafd,22,clock tree (eclk skew 51.9 ps SS),-127.8,68.8,6800.3,-18089.4,-47.0,,,,,closure_s4.rst
repair_setup_f4,015fafd,22,setup repair after the tree,20.1,,,0,-53.7,,,,,closure_s4.rst
repair_full_f4,015fafd,22,hold repair after the tree (full at SS and FF),18.6,,,0,10.0,,,,,closure_s4.rst
grt_f4,015fafd,22,global route (repeated exactly by a second clone),0.2,,,0,18.6,0,,,70820,closure_s4.rst
route_f4,015fafd,22,detailed route,,,,,,0,0,,,closure_s4.rst
signoff_s4b,015fafd,22,sign-off groups on the F4 route before the ECO,-16.2,,,,-13.5,0,,,70829,closure_s4.rst
signoff_s4,c021b55,22,final and sign-off (SIGNOFF FAIL: tie net slew; stale pending rows),16.1,77.7,6847.0,0,5.2,0,0,11891.5,70889,closure_s4.rst
signoff_s5,3ef6462,22,final and sign-off (SIGNOFF PASS hle; flow of 6ed1373),11.2,83.0,6834.8,0,5.1,0,0,11912,71368,closure_s5.rst
release_s5,038edec,22,sign-off --release on F5 (SIGNOFF PASS hle; 29 groups),11.2,83.0,6834.8,0,5.1,0,0,11912,71368,closure_s5.rst
cts_t7a,714eaae,22,clock tree trial on F5's placement with chains stitched again by leaf (shift hold failing at FF 1815 against 3943),,,6800.3,,,,,,,closure_s7.rst
cts_t7b,714eaae,22,clock tree trial of the NOR3 merge and leaf chains at 4 threads (eclk skew 62.2 ps SS),-214.4,65.8,6789.6,-49418.8,-63.0,,,,,closure_s7.rst
repeat_s6,c351ff9,22,second make signoff of the S5 flow from an empty folder (databases equal to S5's byte for byte from floorplan to the second full ECO round; stopped in the shift ECO),0.2,,,,19.0,0,,,,closure_s7.rst
signoff_s7,714eaae,22,final and sign-off of F7 before the slew stage (SIGNOFF FAIL: clocks TT clock-pin slew 117.7 ps on 9 pins; electrical 330.3 ps on 2 pins),14.4,48.9,6791.8,0,2.7,0,0,11488,67096,closure_s7.rst
signoff_s7b,314e1b9,22,slew stage and final on S7's build folder and sign-off of F7 (SIGNOFF FAIL: clocks; 27 passed),14.4,48.9,6791.8,0,2.7,0,0,11488,67096,closure_s7.rst
cts_t8,96ae97a,22,clock tree trial of early-register buffers by location on S7's placement at 8 threads (eclk skew 62.2 ps SS; full hold TNS at FF -33.4 ns against -45.5),-214.4,65.8,6782.9,-48658.5,-63.0,,,,,closure_s8.rst
signoff_s8,96ae97a,22,make signoff from an empty folder: first full ECO round's route stopped twice (DRT-1231) and ended at 8065 violations; the second round stopped (RSZ-0074),-22.6,,,,-3.5,0,8065,,,closure_s8.rst
signoff_s8b,6cf0c81,22,S8's folder from the first full ECO round: stopped in its setup repair (RSZ-0074) on the second round's extraction,-21.3,,,,-19.7,0,,,,closure_s8.rst
signoff_s8c,5191b70,22,S8's folder from the extractions: first full ECO round routed again whole in the same session after DRT-1231 and stopped on its own check at 7837 violations,-22.6,,,,-3.5,0,7837,,,closure_s8.rst
signoff_s8d,97018ff,22,S8's folder from the first full ECO round: round routed whole in a new session with no violation; the second round stopped (RSZ-0074 on net _06305_ with and without buffering),8.1,,,,2.9,0,0,,,closure_s8.rst
eco_again_t9,e19c7c9,22,second full ECO round by hand on S8's folder: a fresh global route (RSZ-0074 on _06305_); the named nets held dont_touch (RSZ-0074 on three nets and _06305_ again); no incremental global route (crash in grt::GlobalRouter::addDirtyNet),8.1,,,,2.9,0,,,,closure_s8.rst
signoff_s8e,62eaa8f,22,second full ECO round by hand on S8's folder: setup repair stops on RSZ-0074 and the round goes on; 4 cells changed; incremental route stopped (DRT-1231) and the whole route ended with no violation,8.1,,,,2.9,0,0,,,closure_s8.rst
signoff_s8f,bbd30cf,22,"S8's folder carried on: second full round by hand (signoff_s8e), shift round, slew stage, final and make signoff (SIGNOFF FAIL: record only, since runs/signoff.csv holds S5's figures; 28 groups passed; check-own PASS)",8.8,48.7,6816.5,0,1.7,0,0,11507,67223,closure_s9.rst
signoff_s9,bbd30cf,22,"make signoff from an empty folder, started at 62eaa8f, checkout moved to bbd30cf before the slew stage: SIGNOFF PASS hle: 28 passed",8.8,48.7,6816.5,0,1.7,0,0,11507,67223,closure_s9.rst
reset_before,7f774ac,22,placement at 4 threads for the crossing check of the narrowed reset entries (crossings FAIL: 10 unlisted in full and in econ),,,,,,,,,59364,reset_assertion.rst
reset_fixed,eb39ccf,22,placement at 4 threads for the crossing check of the narrowed reset entries (crossings PASS: 16 of 16),,,,,,,,,58734,reset_assertion.rst
signoff_s10,7f774ac,22,"make signoff THREADS=8 SIGNOFF_FLAGS=--record from an empty folder on a new machine: stopped in detailed routing (fourth iteration, 51 min in); stage times 1.2 to 1.9 times S9's",,,,,,,,,53664,closure_s10.rst
d1_repair,4874872,22,"make signoff THREADS=12 from an empty folder (reset mend and first write scheduler): repair stage; grt stopped with GRT-0116 in the incremental route after its setup repair",-12.8,38.2,6837.6,-17.5,7.8,,,,,closure_s10.rst
d1_grt,4874872,22,"grt stage by hand with the grt.tcl of 54e0dc1 (block routed again from the start after the setup repair): no overflow",-40.9,,,-75.5,6.1,0,,,,closure_s10.rst
d1_route,4874872,22,"route stage by hand at 8 threads (3063 s): no violation; full ECO round's own figures before repair (hold -20.5 ps at FF, 29 slew misses)",-20.3,,,,-20.5,,0,,,closure_s10.rst
d1_eco_full,4874872,22,"first full ECO round by hand at 8 threads (4378 s): 317 cells changed, 1503 nets rerouted, incremental route clean (24.5 min), no DRT-1231",,,,,,,0,,,closure_s10.rst
s11_grt,8ba44d0,22,"make signoff THREADS=12 SIGNOFF_FLAGS=--record from an empty folder (run S11): grt stage, no overflow",-5.1,,,-14.2,15.1,0,,,,closure_s11.rst
signoff_s11,8ba44d0,22,"make signoff THREADS=12 SIGNOFF_FLAGS=--record from an empty folder (run S11, layout F10): SIGNOFF PASS hle: 28 passed; check-own PASS",19.5,82.0,6839.1,0,5.1,0,0,11509,67223,closure_s11.rst
release_f10,f481691,22,"signoff run --release -j 8 on a copy of run S11's flow folder (layout F10), bench with the stash and chains cases: SIGNOFF PASS hle: 29 passed",19.5,82.0,6839.1,0,5.1,0,0,11509,67223,release_f10.rst
