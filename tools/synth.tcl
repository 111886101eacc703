# gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS RESETS BLACKBOXES FILES..
lassign $argv top out sdc threads resets blackboxes
set files [lrange $argv 6 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist

set_thread_count $threads

# slow corner, cells first for the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# wire model from the kit's layers, not the library's wire load
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/$sram.lef

# Plain flops that have a scan twin, and no latches or delay cells but those that the RTL places.
# sg13g2_dfrbp_2 is barred as in the kit's own flow.
set_dont_use {
  sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# registers as written, so that checks pair them by name and stored value
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $resets

set options [list -top $top]
foreach module $blackboxes { lappend options -blackbox $module }
read_rtl {*}$options {*}$files

read_sdc -read_dir [file dirname $sdc] -read_dir /opt/signoff $sdc

# Enables of four bits or more become clock gates, the kit's scan gate with its test enable tied low;
# layout joins that pin to the scan enable.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 -group_path_count 5 > $out/synth_paths.txt
report_estimate > $out/synth_estimate.txt
write_netlist $out/synth.v
