include = "signoff/cqi_engine_common.toml"
name = "cqi_engine-cap"
design = "$change/design.json"

# The change's build folder, the cap/ folder of the base's build; another is
# judged with -D change=build/NAME/cap.
[vars]
change = "build/flow/cap"

[files]
synth = "$change/synth/cqi_engine.v"
def = "$change/results/asap7/cqi_engine/base/6_final.def"
gds = "$change/results/asap7/cqi_engine/base/6_final.gds"

[frozen]
start = "$change/start/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "the CQI cap is a metal-only change on the base of release 1.2: every cell and fill cell keeps its master, place and orientation, and only wires and vias move"

# TARGETS OF THE CHANGE
# Each new register is a spare flop under the register's name, which the
# frozen check counts as one cell removed and one added; nothing else is
# added, removed, moved or resized.
[[goal]]
figure = "cells_added"
min = 8
max = 8

[[goal]]
figure = "cells_removed"
min = 8
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 66.62

[[goal]]
figure = "port_skew_ns"
max = 0.030
