include = "signoff/iqf_top_common.toml"
# the description that names the bench's patched copy, which make writes into the build folder
design = "$build/bench/design.json"

# make passes its build folder
[vars]
build = "build"

[files]
synth = "$build/iqf_top/synth.v"
def = "$build/iqf_top/final.def"
gds = "$build/iqf_top/final.gds"

# release 1.2's power recovery: at least 10% below release 1.1's 163.7 mW at the workload, the four
# partitions included
[[goal]]
figure = "power_mw"
max = 147.4

# release 1.3's area recovery on the same outline: 6% under release 1.2's 614,452 um2 of standard cells
[[goal]]
figure = "cell_area_um2"
max = 577600

# The bench allows twelve runs, so the run of the round-trip delay's valid bit across loss of sync
# stands as a second bench of the same top, for coverage and mutants.
[[extra_bench]]
top = "iqf_tb"
files = ["$build/bench/model/iqf_model_pkg.sv", "$build/bench/tb/iqf_tb_pkg.sv", "$build/bench/tb/iqf_tb.sv"]
plusargs = ["+test=rtd_sync"]

# A register reset in capture mode, where test_mode takes rst_reg_n past its synchronizer, with the first
# access in the first clk_reg cycle after the release.
[[extra_bench]]
top = "iqf_tb_test_reset"
files = ["$build/bench/model/iqf_model_pkg.sv", "$build/bench/tb/iqf_tb_pkg.sv", "$build/bench/tb/iqf_tb_test_reset.sv"]
plusargs = ["+test=capture_reset"]

# The repair bench's runs: a receive switch on a loss of sync, a carrier enabled with num = 0, blocks
# of beats for one carrier into full rings, a core reset through a register access, and the RTL's
# assertions through shift and capture.
[[extra_bench]]
top = "iqf_tb_repairs"
files = ["$build/bench/model/iqf_model_pkg.sv", "$build/bench/tb/iqf_tb_pkg.sv", "$build/bench/tb/iqf_tb_repairs.sv"]
plusargs = ["+test=sync_loss_commit", "+test=zero_num_carrier", "+test=full_ring_bursts", "+test=reset_answer", "+test=shift_assertions"]
