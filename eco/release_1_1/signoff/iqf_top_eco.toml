include = "signoff/iqf_top_common.toml"
# the patched copy's description, which make writes into the ECO's build folder
design = "$build/design.json"

# make passes the ECO's build folder and the release's
[vars]
build = "build/eco"
release = "build"

# equivalence against the patched RTL synthesized again
[files]
synth = "$build/iqf_top/synth.v"
def = "$build/iqf_top/final.def"
gds = "$build/iqf_top/final.gds"

# The bench allows twelve runs, so the run of the round-trip delay's valid bit across loss of sync
# stands as a second bench of the same top, for coverage and mutants. make eco-sim runs it in the
# simulator with the twelve, and on the release's RTL, where it must fail.
[[extra_bench]]
top = "iqf_tb"
files = ["$build/src/model/iqf_model_pkg.sv", "$build/src/tb/iqf_tb_pkg.sv", "$build/src/tb/iqf_tb.sv"]
plusargs = ["+test=rtd_sync"]

# release 1.0's routed top
[frozen]
start = "$release/iqf_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The change: for each link, one gate ahead of the RTD valid register and one buffer beside the loss
# pulse's shift gate. The router may re-route neighbours of the sixteen nets that these join or drive,
# at most two for each of them.
[[goal]]
figure = "cells_added"
min = 8
max = 8

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 16
max = 48
