# delays of a final netlist at one corner, partitions linked as modules with their own parasitics
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(SDF_CORNER)
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner($corner).lib

foreach netlist $::env(SDF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SDF_TOP)

read_spef $::env(SDF_SPEF)
foreach instance $::env(SDF_PARTITIONS) {
  read_spef -path $instance $::env(SDF_PARTITION_SPEF)
}

write_sdf -divider . -digits 4 $::env(SDF_OUT)
exit
