level,run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,notes
iqf_top,committed_flow,2026-12-25,67f0e0b+,place,-1.54,-8.22,0.20,0.0994,n/a,529517,repair buffers legalized into the port column up to 1501 um away; 226 nets cross the partitions
iqf_top,regions_named_only,2026-12-25,67f0e0b+,global_place,,,,,n/a,,stopped with GPL-0303: a region that holds cells is closed to all others
iqf_top,regions_timed_repair,2026-12-25,67f0e0b+,place,,,,,n/a,,stopped with GPL-0303: timed global placement adds buffers outside every region
iqf_top,regions_join_by_wires,2026-12-25,67f0e0b+,place,-18.14,-51595.96,0.20,,n/a,,added buffers joined the region of their loads; legalization moved cells up to 4119 um
iqf_top,regions_repair_moves,2026-12-25,67f0e0b+,place,-14.56,-10282.96,0.20,,n/a,,setup repair moved buffers out of their regions; legalization moved cells up to 3921 um
iqf_top,regions,2026-12-25,67f0e0b+,place,-0.27,-0.54,0.19,0.0958,n/a,533060,every cell in a region; rst_n of link 0 behind 30 buffers; final floorplan
iqf_link,views,2026-12-25,67f0e0b+,views,0.00,0.00,-0.65,0.0997,n/a,548655,one view a corner in its own session; clk to link_tx_data[0] 0.305 0.191 0.130 ns; hold before the clock tree
iqf_top,trees_synth_root,2026-12-25,67f0e0b+,place,0.00,0.00,0.20,0.0968,n/a,522808,reset and scan_en trees by region and band; synthesized root buffer kept; worst setup +1.09
iqf_top,trees_root_buffer,2026-12-25,67f0e0b+,place,0.00,0.00,0.20,0.0978,n/a,527039,extra buffer beside the tree's driver; rst_n of link 0 at 2.75 ns; not kept
iqf_top,trees,2026-12-25,67f0e0b+,place,0.00,0.00,0.20,0.0978,n/a,524182,trees start at the reset's test mux; link ports level with the partition pins; worst setup +1.31
iqf_link,port_buffers,2026-12-25,9709af8+,place,0.00,0.00,-0.65,0.0986,n/a,566619,sg13g2_buf_4 on 1283 ports set back beside their pins after the timed placement; largest port net 0.016 pF; old budgets; worst setup +0.92
iqf_top,port_buffers,2026-12-25,9709af8+,place,0.00,0.00,0.19,0.0960,n/a,522355,against the buffered partition with the old budgets: link_rx 4.31 ns; tmr 3.64; rst_n 3.14; mgmt_tx_word 2.50 and stat 4.40 still over; not kept
iqf_link,budgets,2026-12-25,9709af8+,place,0.00,0.00,-0.66,0.0995,n/a,566141,budgets from the placed floorplan; worst setup +0.73 in func and capture and +1.69 in shift; port paths 0.73 and more; port buffers within 30 um of their pins
iqf_top,budgets,2026-12-25,9709af8+,place,0.00,0.00,0.20,0.0970,n/a,520348,func +1.18; capture +1.18; shift +0.58 (hold +0.20 +0.20 +0.48); every partition pin within its budget by 0.63 ns or more; register chain's scan ports on clk_reg
iqf_link,cts_distance_160,2026-12-25,9709af8+,cts,0.00,0.00,0.10,,n/a,625881,buffers 160 um apart: 25 levels and 3.89-4.01 ns of latency; 3595 hold buffers (7.1%); not kept
iqf_link,cts_plan,2026-12-25,9709af8+,cts,0.00,0.00,0.10,,n/a,587432,no buffer distance; leaves of 8; skew bound 0.15 ns; 9 levels and 1.48-1.61 ns; 1496 hold buffers (3.6%)
iqf_link,route_hold_010,2026-12-25,9709af8+,global_route,0.00,0.00,0.10,0,n/a,589918,3 gcell edges one track over the adjusted capacity; 184 antenna nets bridged and 1 diode
iqf_link,route_hold_010,2026-12-25,9709af8+,finish,0.00,0.00,0.01,0,0,589923,extracted; fast hold 0.013 ns; 1624 hold buffers (3.7%)
iqf_link,signoff_quick_unbuffered,2026-12-25,9709af8+,signoff,0.00,0.00,0.01,0,0,589923,layout and timing checks: electrical fails port_buffers (728 ports); fast hold 0.008 ns
iqf_link,route_hold_015,2026-12-25,9709af8+,finish,0.00,0.00,0.06,0,0,,new budgets before port buffers; 4171 hold buffers (7.5%); fast hold 0.058 ns; not kept
iqf_link,route_hold_012,2026-12-25,9709af8+,finish,0.00,0.00,0.03,0,0,,new budgets before port buffers; 2648 hold buffers (5.0%); fast hold 0.032 ns; hold margin kept
iqf_link,routed,2026-12-25,4b0b153+,cts,0.00,0.00,0.12,,n/a,608744,port buffers in place; 8-11 levels; 1.43-1.54 ns; 2059 hold buffers (4.0%)
iqf_link,routed,2026-12-25,4b0b153+,global_route,0.00,0.00,0.12,0,n/a,612416,3 gcell edges one track over the adjusted capacity; 2 antenna nets
iqf_link,routed,2026-12-25,4b0b153+,detail_route,,,,0,0,612416,four passes from 223 markers; 45 antenna jumpers; 1834085 um of wire
iqf_link,routed,2026-12-25,4b0b153+,finish,0.00,0.00,0.08,0,0,612416,extracted; worst setup 0.653 ns slow; 2341 hold buffers (4.4%); 53375 fill cells
iqf_link,signoff_whole,2026-12-25,9709af8+,signoff,0.00,0.00,0.09,0,0,612416,24 checks pass; bench coverage mutants and gatesim fail on the bench's random and resets tests (also on RTL); record has no row
iqf_link,signoff_quick_routed,2026-12-25,4b0b153+,signoff,0.00,0.00,0.09,0,0,612416,layout and timing checks on build/iqf_link: 8 of 8 pass; setup 0.740 ns; hold 0.087 ns
iqf_top,route_first,2026-12-25,41d6918+,cts,0.00,0.00,0.11,,n/a,,routed partition views; tree balanced to the views' clock tree path; partition means 0.11-0.21 ns ahead at slow; insertion 2.42 ns and skew 0.32 ns slow; 906 hold buffers (2.1%)
iqf_top,route_first,2026-12-25,41d6918+,global_route,0.00,0.00,0.12,0,n/a,,8215 gcell edges over the adjusted capacity all within free tracks; 4316 diodes before the repairs (158 later cut off behind repair buffers)
iqf_top,route_first,2026-12-25,41d6918+,finish,0.00,0.00,0.06,0,0,,extracted slow setup 1.180 fast hold 0.063; insertion 2.46 ns and skew 0.39 ns slow; 1.04 and 0.16 fast
iqf_top,signoff_quick_first,2026-12-25,41d6918+,signoff,-1.32,-5.16,-0.83,0,0,591060,electrical fails port_buffers (620 ports); shift hold -0.835 slow (46 ends: register clock tree 1.1 ns ahead of the core clock's); shift setup -1.32 slow scan_in[0-3] to u_link0
iqf_top,port_buffers_one_round,2026-12-25,011b799+,global_route,-0.49,-0.49,0.11,0,n/a,,sg13g2_buf_4 at 1267 ports; one repair round left load_slew3842 driving 0.648 pF; a second round +0.740
iqf_top,signoff_quick_buffered,2026-12-25,011b799+,signoff,-1.81,-7.11,0.05,0,0,605295,electrical passes; shift hold +0.137 slow +0.055 fast; only shift setup -1.81 slow scan_in[0-3] to u_link0 (budget counted from the top's mean)
iqf_top,routed,2026-12-25,011b799+,cts,0.00,0.00,0.11,,n/a,573799,trim buffers at the four clk pins; 2 delay cells ahead of the register clock's tree; insertion 2.46 ns and skew 0.25 ns slow; 878 hold buffers (1.8%)
iqf_top,routed,2026-12-25,011b799+,global_route,0.00,0.00,0.02,0,n/a,600661,two repair rounds; diodes after the repairs on all 4316 partition inputs; 112 antenna nets bridged
iqf_top,routed,2026-12-25,011b799+,detail_route,,,,0,0,600661,five passes from 11225 markers; 314 antenna jumpers; 3529684 um of wire and 1266 um on TopMetal2
iqf_top,routed,2026-12-25,011b799+,finish,0.00,0.00,0.05,0,0,600661,extracted slow setup 0.810 hold 0.218 and fast hold 0.049; insertion 2.46 ns and skew 0.36 ns slow; 1.03 and 0.14 fast; 48082 fill cells
iqf_top,signoff_whole,2026-12-25,011b799+,signoff,-1.56,-6.13,0.05,0,0,600661,layout before the well clearance; 23 checks pass; fail: shift setup slow (link0 scan_in budget); crossings other/* matches nothing; lvs (partition GDS not signed off); drc (extra deck out of memory); coverage and gatesim (bench); levels; record
iqf_top,drc_wells,2026-12-25,011b799+,signoff,,,,0,0,600661,drc alone: NW.b1 653 NBL.c 525 NBL.d 529 along the partitions' east edges (column cells 0.96 um away); TM2.bR 1 (signal wire beside a strap); lvs passes once the partition's GDS passed drc and lvs
iqf_top,routed_clearance,2026-12-25,da75001+,cts,0.00,0.00,0.12,,n/a,572469,column cells 3.84 um from the partitions; no trim buffer needed; 2 delay cells; insertion 2.52 ns and skew 0.22 ns slow; 712 hold buffers (1.5%)
iqf_top,routed_clearance,2026-12-25,da75001+,global_route,0.00,0.00,0.07,0,n/a,611389,two repair rounds from -0.765; 4316 diodes after the repairs; 85 antenna nets
iqf_top,routed_clearance,2026-12-25,da75001+,detail_route,,,,0,0,611389,signals up to TopMetal1; from 11142 markers to none; 281 antenna jumpers; 3501449 um of wire
iqf_top,routed_clearance,2026-12-25,da75001+,finish,0.00,0.00,0.10,0,0,611389,extracted slow setup 0.664 hold 0.333 and fast hold 0.101; insertion 2.52 ns and skew 0.29 ns slow; 1.09 and 0.15 fast; 44843 fill cells
iqf_top,signoff_quick_final,2026-12-25,da75001+,signoff,-1.31,-5.03,0.11,0,0,611389,7 of 8 checks pass; only shift setup slow -1.313 scan_in[0-3] to u_link0 (budget); func setup 0.570 slow; skew 253 ps
iqf_link,o1_route,2026-12-25,89cc0e1,finish,0.00,0.00,0.10,0,0,612416,receive armed at the transmit switch; new pin order from place_pins; extracted slow setup 0.607 fast hold 0.097
iqf_top,o1_route,2026-12-25,89cc0e1,global_route,,,,85,n/a,,GRT-0116: 90 gcell edges short of free tracks; 800 vertical edges in the strip at y 1500-2000 beside link 2's pin band; 840 nets across a cut with 745 tracks
iqf_top,o1_adjust,2026-12-25,89cc0e1+,global_route,,,,85,n/a,,adjustments 0.3/0.2/0.05 on Metal2/Metal3/above: still 85 gcell edges short of free tracks; not kept
iqf_top,strip48,2026-12-25,89cc0e1+,global_route,-0.03,-0.03,0.07,0,n/a,,strip sized for 48% (249.6 um) routes; two repair rounds leave -0.030 ns on the read mux and one slew pin
iqf_top,strip48_round3,2026-12-25,89cc0e1+,global_route,-7.30,-7.30,0.07,0,n/a,,third round +0.433 ns; then a hold buffer legalized far off in the crowded port column drives 0.758 pF on link0_tx_k[2]
iqf_link,outline48,2026-12-25,fb32735,finish,0.00,0.00,0.07,0,0,609898,growth 1.17 over the scan netlist: 1446.24 x 1175.58 um; routed utilization 47.9%; slow setup 0.622 fast hold 0.073
iqf_top,outline52,2026-12-25,fb32735,finish,0.00,0.00,0.07,0,0,609891,"growth 1.21 and a 19.2 um column: 1723.68 x 4845.96 um, strip 238.08 um at 52.1%; slow 0.816/0.284 fast 2.902/0.070; no router DRC"
iqf_link,signoff_whole_outline48,2026-12-25,d4ab724,signoff,0.00,0.00,0.07,0,0,609898,27 checks pass; coverage fails only on its stale pending row; record open
iqf_top,signoff_whole_outline52,2026-12-25,d4ab724,signoff,0.68,0.00,-0.04,0,,609891,hold shift fast -0.043 (38 ends) typ -0.020 on the register handshake; lock fails on a pin-timed budget; gatesim and coverage pass
iqf_top,shift_hold_floor,2026-12-25,55521e0,finish,0.00,0.00,0.10,0,0,,0.5 ns floor on the handshake's clk_reg paths in the layout constraints; slow 1.110/0.325 fast 2.905/0.100; sign-off slack 66 of 66
iqf_link,shift_power,2026-12-25,7b2e423,signoff,,,,,,,shift configuration: power 10.279 mW; grid and ir pass
iqf_top,signoff_outline52,2026-12-25,6587e33,signoff,0.00,0.00,0.11,0,0,624239,SIGNOFF PASS 30 checks at 1723.68 x 4845.96; setup 0.656 hold 0.106; drop 0.77%; strip routed at 53.2% with the handshake hold buffers
iqf_top,growth_1137,2026-12-25,7f77ec5,finish,0.00,0.00,0.10,0,0,599077,routing growth 1.137: 1729.44 x 4845.96 um; strip 51.6%; slow 0.853/0.298 fast 2.850/0.096
iqf_top,signoff_growth_1137,2026-12-25,7f77ec5,signoff,,,,0,,,ir fails: VDD 0.846% at the clock entry on the west edge (limit 0.8); run stopped after that
iqf_top,pitch100,2026-12-26,7f77ec5+,global_route,-1.88,-10.85,0.12,0,n/a,,strap pitch 100 um: two pairs in the strip; after the diodes the reroute round congestion left a 0.716 pF net on the read mux; not kept
iqf_top,vdd_first,2026-12-26,07ac827,finish,0.00,0.00,0.10,0,0,608183,strip straps start with VDD; slow 0.676/0.334 fast 2.903/0.099; drop VDD 0.46% VSS 0.69%
iqf_link,signoff_freeze,2026-12-25,ce9bb56,signoff,0.00,0.00,0.08,0,0,609898,SIGNOFF PASS 28 checks; setup 0.702 hold 0.082; drop 0.09%; shift power 10.279 mW drop 0.03%
iqf_top,signoff_freeze,2026-12-26,07ac827,signoff,0.00,0.00,0.12,0,0,608183,SIGNOFF PASS 30 checks; setup 0.426 hold 0.123; drop 0.69%; shift power 52.364 mW drop 0.42%
iqf_top,fixed_outline,2026-12-26,3ad5dda,finish,0.00,0.00,0.09,0,0,610449,locked outline 1723.20 x 4845.96; strip 52.2%; slow 0.756/0.255 fast 2.882/0.091; GR congestion in the strip beside links 1 and 2 with free tracks; flat shift hold -0.024 at the ack synchronizer
iqf_top,signoff_views_grt,2026-12-26,c99c315+,global_route,-0.565,-0.565,-0.002,0,n/a,,views from the sign-off extraction; one trim buffer on link 2's clk pin added 0.55 ns (skew 0.90); reroute after the diodes left two strip nets at 0.66 and 0.70 pF; stopped
iqf_top,trim_undo_grt,2026-12-26,c99c315+,global_route,0.120,0.00,0.093,0,n/a,,overshooting trim taken out; reroute after the diodes still left 3 slew and 2 load misses; stopped
iqf_top,repair_after_diodes,2026-12-26,a2e1a29,finish,0.00,0.00,0.077,0,0,615348,repair after the diodes with partition input nets held; GR slow 1.015 fast hold 0.114; extracted slow 1.365/0.284 fast 2.891/0.077; strip 52.6%; sign-off timing with the kit's Liberty setup 1.003 hold 0.055
iqf_link,release_1.0,2026-12-26,f35c69b,signoff,0.00,0.00,0.062,0,0,609898,fresh clone make signoff; whole run SIGNOFF PASS 28 checks and --release SIGNOFF PASS 29; setup 0.645 hold 0.062 (kit Liberty); drop 0.09%; power 36.9 / 10.4 mW shift
iqf_top,release_1.0,2026-12-26,f35c69b,signoff,0.00,0.00,0.055,0,0,615348,fresh clone make signoff; whole run SIGNOFF PASS 29 checks and --release SIGNOFF PASS 30; setup 1.003 hold 0.055; drop 0.70%; power 163.7 / 53.0 mW shift; project checks pass (antenna-strict after b9dde36)
iqf_link,clean_run_d475a55,2026-12-26,d475a55,signoff,0.00,0.00,0.062,0,0,609898,uninterrupted fresh-clone make signoff 114 min status 0; SIGNOFF PASS 28 checks; every project check passed; GDS and netlist hashes equal to release 1.0
iqf_top,clean_run_d475a55,2026-12-26,d475a55,signoff,0.00,0.00,0.055,0,0,615348,same run; SIGNOFF PASS 29 checks; shift power 52.983 mW; hand-off 25 files a level
iqf_top,hierarchy_all_modes,2026-12-26,29fabdc,flat_hierarchy,,,,,n/a,,views against flat in func typ and capture/shift slow/fast on release 1.0 layouts; 0 optimistic; 4 reset paths under a latency-free bound read 1.24 ns optimistic through the views and are listed
iqf_link,clean_run_8041f38,2026-12-26,8041f38,signoff,0.00,0.00,0.062,0,0,609898,uninterrupted fresh-clone make signoff 102 min status 0 with split-derate scan runs and the hierarchy check in every mode; SIGNOFF PASS 28 checks; hashes equal to release 1.0
iqf_top,clean_run_8041f38,2026-12-26,8041f38,signoff,0.00,0.00,0.055,0,0,615348,same run; SIGNOFF PASS 29 checks; flat against hierarchy 0 optimistic in 7 sessions; fast_split scan 0 mismatches; hand-off 25 files a level
iqf_link,release_1_1_c97c38d,2026-12-26,c97c38d,signoff,+0.645,0.00,+0.062,0,0,609898,fresh-clone make signoff at c97c38d with the locked limits beside it; stopped at the hand-off (script fault mended at 0a4c199); partition of release 1.0 rebuilt to its hashes; SIGNOFF PASS 29 checks with lock
iqf_top,release_1_1_c97c38d,2026-12-26,c97c38d,signoff,+1.003,0.00,+0.055,0,0,615348,same run; release 1.0's top rebuilt to its hashes (GDS 770c86bad26e860d); SIGNOFF PASS 30 checks with lock
iqf_top_eco,release_1_1_c97c38d,2026-12-26,c97c38d,eco,+1.003,0.00,+0.055,0,0,615421,"same run; RTD valid ECO on release 1.0's top: 8 cells added, 0 moved, 16 nets touched, 39 rerouted; stages 10 s; SIGNOFF PASS 31 checks with frozen and goals"
iqf_top_eco,first_eco_no_buffer,2026-12-26,9e5835f,eco,+1.003,0.00,+0.055,0,0,615385,working build; its whole sign-off passed 31 checks with only record failing (no row yet) but in the flow timing loss pulse taken straight to the new gate; shift gate slew 1.79 ns and link 2's loss path +2.829 to +1.147 ns (slow); a buffer beside each shift gate followed (126407d)
iqf_link,release_1_1,2026-12-26,99fa3d1,signoff,+0.645,0.00,+0.062,0,0,609898,release 1.1: fresh-clone make signoff with the locked limits beside it; 200 min; status 0; partition of release 1.0 rebuilt to its hashes; SIGNOFF PASS 29 checks with lock; --release PASS 30 checks in the same clone
iqf_top,release_1_1,2026-12-26,99fa3d1,signoff,+1.003,0.00,+0.055,0,0,615348,same run; release 1.0's top rebuilt to its hashes (GDS 770c86bad26e860d); SIGNOFF PASS 30 checks with lock; --release PASS 31 checks in the same clone
iqf_top_eco,release_1_1,2026-12-26,99fa3d1,eco,+1.003,0.00,+0.055,0,0,615421,same run; ECO GDS a7389843bb4c2978 as at c97c38d; SIGNOFF PASS 31 checks with lock frozen and goals; every project check passed; hand-off of the ECO'd top 25 files; --release PASS 32 checks in the same clone
iqf_link,power_a_gates_stages,2026-12-26,3b61f86+,finish,,,,,n/a,,"synthesis clock gates for enables of 4 bits and more (195 gates, 1051 bits), divider and rate stage enables, SRAM read data after a read; power 33.81 mW (36.88 in 1.1); layout overwritten, timing not kept"
iqf_link,power_b_rx_store,2026-12-26,3b61f86+,finish,+0.650,0.00,+0.079,0,n/a,,"A and RX store write-stage enables; power 33.93 mW; clock tree 1464 buffers against 1148 in 1.1, clock 5.02 mW"
iqf_link,power_c_fifo_isolation,2026-12-26,3b61f86+,finish,+0.573,0.00,+0.071,0,n/a,,"B and word FIFO write buses isolated per four entries; power 32.02 mW; FIFO entries 2.83 to 0.81 mW; pins moved by the pin placer"
iqf_top,power_c_register_port_gates,2026-12-26,3b61f86+,global_route,-0.197,-0.29,-0.057,,n/a,,"with attempt C's partition and explicit gates on the register port's counters and read words; placed HPWL 3.59 m against 3.30 m; 19480 gcell edges over capacity against 7908 in 1.1; stopped at global route; gates taken out"
iqf_link,power_d_pins_held,2026-12-26,b23eb1e,finish,+0.701,0.00,+0.090,0,0,625320,"C with the pins of release 1.1 from flow/iqf_link/pins.tcl; power 31.91 mW; shift power 10.885 mW; same figures at 8 and 4 threads"
iqf_top,power_d_pins_held,2026-12-26,b23eb1e,finish,+1.017,0.00,+0.073,0,0,,"register port as in 1.1; top's own cells 16.45 mW; placed HPWL 3.33 m; 9199 gcell edges over capacity; sign-off slack and electrical passed"
iqf_link,release_1_2,2026-12-27,8646a86,signoff,+0.491,0.00,+0.073,0,0,625320,"release 1.2: fresh-clone make signoff with the locked limits beside it; 167 min; status 0; SIGNOFF PASS 29 checks with lock and goals; power 31.909 mW (36.88 in 1.1); shift 10.885 mW"
iqf_top,release_1_2,2026-12-27,8646a86,signoff,+0.401,0.00,+0.074,0,0,614452,"same run; SIGNOFF PASS 30 checks with lock levels and goals; power with partitions 144.09 mW (163.7 in 1.1); shift 55.40 mW; every project check passed; hand-off 25 files a level"
iqf_link,area_a_ties_hold,2026-12-27,9aaa8c0+,finish,+0.624,0.00,+0.073,,n/a,612710,"SRAM ties shared (840 removed); hold before routing 0.03 ns and post-route repair to 0.05 ns; hold cells 25627 um2; flow figures, area the flow's own sum"
iqf_link,area_b_budgets,2026-12-27,9aaa8c0+,signoff,+0.595,0.00,+0.052,,n/a,590738,"A and minimum input budgets 0.1 and 0.3 ns, input buffers sg13g2_buf_1; hold cells 404 (5055 um2); power 31.686 mW; sign-off slack electrical antenna placement structure power"
iqf_top,area_b_budgets,2026-12-27,9aaa8c0+,signoff,+0.783,0.00,+0.042,,n/a,585826,"no diodes at the partitions' inputs (4316 in 1.2), input buffers sg13g2_buf_1; hold cells 1665; area from the flow's own sum"
iqf_top,area_c_recover,2026-12-27,9aaa8c0+,signoff,-0.653,,+0.036,,n/a,574495,"B and area recovery in the post-route repair at a 0.3 ns setup margin; flow +0.425 ns; sign-off fails on u_reg_port.state[2] to status_word[31]; taken out"
iqf_top,area_d_recover_buffers_kept,2026-12-27,9aaa8c0+,signoff,-0.097,,,,n/a,582290,"C with repair buffers held at their size; fails on u_reg_port.core_addr[8] to u_carrier_config.read_entry[0]; taken out"
iqf_top,area_e_hold_zero,2026-12-27,9aaa8c0+,finish,+0.665,0.00,+0.051,,n/a,578909,"B and top hold before routing to a margin just under zero; hold cells 1047; flow figures"
iqf_top,area_f_output_buffers,2026-12-27,76d7589,signoff,+0.472,0.00,+0.042,,n/a,577496,"E and output port buffers sg13g2_buf_2; sign-off slack electrical antenna placement structure passed"
iqf_link,release_1_3,2026-12-27,44cfa18,signoff,+0.595,0.00,+0.052,0,0,590738,"release 1.3: fresh-clone make signoff with the locked limits beside it; 173 min; status 0; SIGNOFF PASS 29 checks with lock and goals; --release PASS 30 checks in the same clone"
iqf_top,release_1_3,2026-12-27,44cfa18,signoff,+0.472,0.00,+0.042,0,0,577496,"same run; SIGNOFF PASS 30 checks with lock levels and goals; every project check passed; hand-off 25 files a level; --release PASS 31 checks in the same clone"
iqf_link,repairs_first_regport,2026-12-27,eba56f8+,finish,+0.510,0.00,+0.079,,n/a,595279,"repaired partition RTL; hold cells 1296 (804 added after global routing, 197 post-route; 404 in 1.3); flow figures; area from sign-off placement"
iqf_top,repairs_first_regport,2026-12-27,eba56f8+,finish,+0.940,0.00,+0.050,,n/a,573110,"register side's core reset view cleared at once with core_down; locked bench test=resets failed (a write answered with reg_err took effect) until core_down lost its register reset; then the partition's gatesim test=corners failed on the final netlist; flow figures"
iqf_top,repairs_second_regport,2026-12-27,f3727be,signoff,+0.098,0.00,+0.025,,0,576498,"two views of the core reset; development build; SIGNOFF 29 passed, failed levels and record only (the partition's whole run and the old record); hold cells 920"
iqf_link,release_1_4,2026-12-27,cd1b79e,signoff,+0.430,0.00,+0.074,0,0,595279,"release 1.4: fresh-clone make signoff with the locked limits beside it; 223 min; status 0; SIGNOFF PASS 29 checks with lock and goals; power 32.03 mW; shift 11.065 mW; hold cells 1296; --release PASS 30 checks in the same clone"
iqf_top,release_1_4,2026-12-27,cd1b79e,signoff,+0.098,0.00,+0.025,0,0,576498,"same run; SIGNOFF PASS 30 checks with lock levels and goals; power with partitions 143.33 mW; shift 55.59 mW; hold cells 920; every project check passed; hand-off 25 files a level; --release PASS 31 checks in the same clone"
iqf_link,docs_1_4,2026-12-28,a7d8fbc,signoff,+0.430,0.00,+0.074,0,0,595279,documents only after release 1.4; development build make signoff status 0 in 187 min; SIGNOFF PASS 30 checks; DEF and GDS equal release 1.4
iqf_top,docs_1_4,2026-12-28,a7d8fbc,signoff,+0.098,0.00,+0.025,0,0,576498,same run; SIGNOFF PASS 31 checks; project checks and 22 simulator runs passed; DEF and GDS equal release 1.4; make pin-figures gave the integration notes pin table
iqf_link,ring_full_bench,2026-12-28,cc9f988,coverage+mutants,,,,,,,"signoff --only coverage,mutants -j 4 with the repair bench's new run full_ring_bursts: PASS both; 93.3% all and 100% control by the design's own bench; survivors 29 and 31; coverage 100% / 99.5%"
iqf_top,ring_full_bench,2026-12-28,cc9f988,coverage+mutants,,,,,,,"same; PASS both; 93.3% and 90%; survivor 105; 18 25 98 by extra benches; coverage 99.9% / 99.3%; full_ring_bursts passes in the simulator at 8 and 12 carriers and fails on the line-149 fault in the simulator and Verilator on all four links"
iqf_link,ring_full_bench,2026-12-28,042af80,signoff,+0.430,0.00,+0.074,0,0,595279,"development build make signoff CHECK_JOBS=4 from 15:28 (layout stages reused, extraction redone); status 0; SIGNOFF PASS 30 checks; DEF and GDS equal release 1.4"
iqf_top,ring_full_bench,2026-12-28,042af80,signoff,+0.098,0.00,+0.025,0,0,576498,"same run; SIGNOFF PASS 31 checks; shift power ir grid passed; project checks and 24 simulator runs passed; hand-off 25 files a level; make pin-figures: scan_en 34.7 fF"
