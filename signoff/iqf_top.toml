include = "signoff/iqf_top_common.toml"
design = "design.json"

# make passes its build folder
[vars]
build = "build"

[files]
synth = "$build/iqf_top/synth.v"
def = "$build/iqf_top/final.def"
gds = "$build/iqf_top/final.gds"
