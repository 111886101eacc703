include = "signoff/iqf_link.limits.toml"
# the description that names the bench's patched copy, which make writes into the build folder
design = "$build/bench/iqf_link.json"

# make passes its build folder
[vars]
build = "build"

[files]
synth = "$build/iqf_link/synth.v"
def = "$build/iqf_link/final.def"
gds = "$build/iqf_link/final.gds"

# Sign-off times the standard cells with the kit's Liberty, the revision that synthesis, layout and the
# partition's views read, in place of the flow platform's older copy, whose input capacitances are lower.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["flow/sdc/iqf_link_func.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/iqf_link_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/iqf_link_shift.sdc"]

# The repair bench's runs at the top's ports around the partition: a receive switch on a loss of
# sync, a carrier enabled with num = 0, blocks of beats for one carrier into full rings, a core reset
# through a register access, and the RTL's assertions through shift and capture.
[[extra_bench]]
top = "iqf_tb_repairs"
files = ["rtl/iqf_sync.sv", "rtl/iqf_clock_mux.sv", "rtl/iqf_clock_delay.sv", "rtl/iqf_shift_gate.sv", "rtl/iqf_axis_slice.sv", "rtl/iqf_reg_port.sv", "rtl/iqf_carrier_config.sv", "rtl/iqf_frame_timer.sv", "rtl/iqf_rtd.sv", "rtl/iqf_test_clocks.sv", "rtl/iqf_top.sv", "$build/bench/model/iqf_model_pkg.sv", "$build/bench/tb/iqf_tb_pkg.sv", "$build/bench/tb/iqf_tb_repairs.sv"]
plusargs = ["+test=sync_loss_commit", "+test=zero_num_carrier", "+test=full_ring_bursts", "+test=reset_answer", "+test=shift_assertions"]

# ports: the top's buffers and shift gates face them, sized by the top's repair like its own port buffers
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# port budgets, derived in the specification's section on partition budgets
[[timing.port]]
name = ["bb_tx_tdest", "bb_tx_tvalid"]
modes = ["func", "capture"]
input_ns = [0.1, 2.0]

[[timing.port]]
name = ["bb_tx_tready"]
modes = ["func", "capture"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["bb_*"]
modes = ["func", "capture"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["link_*"]
modes = ["func", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "capture"]
input_ns = [0.1, 3.0]

[[timing.port]]
name = ["mgmt_tx_word"]
modes = ["func", "capture"]
input_ns = [0.1, 3.5]

[[timing.port]]
name = ["tmr_*", "rst_n"]
modes = ["func", "capture"]
input_ns = [0.3, 5.0]

[[timing.port]]
name = ["stat_*", "mgmt_rx_word"]
modes = ["func", "capture"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [6.0, 37.0]
output_ns = [7.0, 34.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [2.0, 16.0]
output_ns = [2.0, 16.0]

# scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into four chains after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition carries test_mode in its port list, but its reset comes synchronized from the top and its clock gates take scan_en, so nothing inside reads it"

# release 1.2's power recovery: at least 10% below release 1.1's 36.9 mW at the workload
[[goal]]
figure = "power_mw"
max = 33.2

# release 1.3's area recovery on the same outline: 4% under release 1.2's 625,320 um2 of standard cells
[[goal]]
figure = "cell_area_um2"
max = 600300
