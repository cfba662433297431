include = "signoff/cqi_engine_common.toml"
design = "design.json"

# The layout build folder; another run is judged with -D build=build/NAME.
[vars]
build = "build/flow"

[files]
synth = "$build/synth/cqi_engine.v"
def = "$build/results/asap7/cqi_engine/base/6_final.def"
gds = "$build/results/asap7/cqi_engine/base/6_final.gds"
