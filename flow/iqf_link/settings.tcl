source [file join [file dirname [info script]] .. common kit.tcl]

# design
set design iqf_link
set build_dir [setting LAYOUT_BUILD build/iqf_link]
set netlist [setting LAYOUT_NETLIST $build_dir/synth.v]
set sdc_file [setting LAYOUT_SDC flow/sdc/iqf_link_layout.sdc]
set extra_lefs {}
set extra_libs {}
set thread_count 4

# floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
# The outline is fixed at the RTL freeze, from 48% utilization of the routed layout, so that no
# netlist change moves it.
set die_size {1446.24 1175.58}
set utilization_target 0.48
# placement adds 6% to the netlist's area with its scan twins, and the tree and repairs 10.4% more
set routing_growth 1.104
set sram_halo 10.0
set sram_gap 20.0
set min_band_height 200.0

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 10.0
set strap_pitch 150.0
set strap_offset 30.0
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 10.0
set sram_strap_offset 2.0

# routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# scan
set scan_chains 4
set scan_first_chain 0
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set sync_first_stage {*stage1*}
set hand_cells {*u_cell}

# placement
set place_density 0.55
set input_buffer_cell sg13g2_buf_1
set output_buffer_cell sg13g2_buf_4
set ready_path_inputs {bb_tx_tdest* bb_tx_tvalid}
set place_seed 1
# tie cells at SRAM pins: the kit's fanout limit, and the span of the macro's edge that one may serve
set tie_share_fanout 8
set tie_share_span 30.0
