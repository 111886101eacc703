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
