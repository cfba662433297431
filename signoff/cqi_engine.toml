include = "signoff/cqi_engine_common.toml"
design = "design.json"

# The layout build folder; another run is judged with -D build=build/NAME.
[vars]
build = "build/flow"

[files]
synth = "$build/synth/cqi_engine.v"
def = "$build/results/asap7/cqi_engine/base/6_final.def"
gds = "$build/results/asap7/cqi_engine/base/6_final.gds"

# SPEED GRADE
# Release 2.0 runs clk at 625 ps; the locked 678 ps is the longest period
# allowed. The power bar is 1.2's workload power with its internal and
# switching parts scaled to the faster clock, plus 2% (specification, section
# Speed grade of release 2.0).
[[goal]]
figure = "period_ns"
max = 0.625

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 72.6
