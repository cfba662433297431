# The metal-only ECO rehearsal: the rehearsal's change on a copy of the
# release base, judged with the base's limits and against the base's final
# layout, whose cells, places and fill must stay as they are.
include = "signoff/cqi_engine.toml"
name = "cqi_engine-rehearsal"

[frozen]
start = "$build/start/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change on the finished base: every cell keeps its master and place, and only wires and vias move"

# The cells that the change frees are tied and left with open outputs, as the
# spares are, and each takes the name of the spare whose sites its function
# moved to. The structure check judges the block's ports, not a cell's pins,
# so neither kind has a finding for an [[allow]] entry to list, and an entry
# that matches no finding fails (specification, section Spare cells and
# metal-only ECO). The cells differ with every synthesis, so none are named
# here: make rehearsal-change writes the ones that it moves to the change
# file, and the metal-only ECO stage pairs each freed cell with its spare in
# the ECO build's change record (metal_eco/change_record.txt, the lines that
# begin with '# moved').
