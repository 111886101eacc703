source [file join [file dirname [info script]] .. common kit.tcl]

# design
set design iqf_top
set build_dir [setting LAYOUT_BUILD build/iqf_top]
set netlist [setting LAYOUT_NETLIST $build_dir/synth.v]
set sdc_file [setting LAYOUT_SDC flow/sdc/iqf_top_layout.sdc]
set partition iqf_link
# the routed partition's views, whose clock pin carries the latency of its tree
set partition_dir [setting LAYOUT_PARTITION build/iqf_link]/routed
set extra_lefs [list $partition_dir/$partition.lef]
set extra_libs [list $partition_dir/${partition}_slow.lib]
set thread_count 4

# floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
# The outline is fixed, from 52% utilization of the routed strip, so that no netlist change moves it.
set die_size {1723.20 4845.96}
set utilization_target 0.52
# placement adds 9% to the netlist's area with its scan twins, and the trees, repairs, hold buffers and
# diodes 13.7% more
set routing_growth 1.137
set channel 20.0
# 15 um of rows beside the 3.84 um that the wells keep free next to the partitions
set port_column 19.2
set edge_margin 40.0
set min_strip_width 100.0

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 10.0
set strap_pitch 150.0
set strap_offset 30.0
set column_strap_width 2.0
set column_strap_inset 6.0
set top_strap_layer TopMetal2
set bar_layer TopMetal1
set margin_bar_width 15.0
set channel_bar_width 7.5
set taps_per_edge 3

# routing
set min_routing_layer Metal2
set max_routing_layer TopMetal2

# scan
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_first_chain 16
# the register port's flops take the last chain, whose ports the functional constraints time on clk_reg
set scan_chain_clocks {clk_core clk_core clk_core clk_reg}
set hand_cells {*u_cell}
set sync_first_stage {*stage1*}

# placement; the regions of links 1 and 2 and of the middle fill to 56% after repair, more than the strip
set place_density 0.65
set place_seed 1
# The block is signed off with 10 fF on every output, so a buffer of twice the smallest drive serves there;
# inputs take the smallest.
set input_buffer_cell sg13g2_buf_1
set output_buffer_cell sg13g2_buf_2
# the port column's cells stay this far from the partitions' edge, for the spacing of wells (NW.b1, NBL.c)
set column_well_clearance 3.84
set middle_density 0.5

# trees of the core reset, found at a partition's pin, and of scan_en
set reset_pin u_link0/rst_n
set tree_cell sg13g2_buf_16
set tree_band 150.0
