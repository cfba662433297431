#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

SUFFIXES = ("_L", "_SL")
CLOCK_TO_Q_NS = 0.02


# CELL MODELS
# The kit's models exist for RVT only, so each is copied under the LVT and
# SLVT names. Timing parts go, with the checks that drove the delayed inputs,
# which are tied to the pins instead. Each flop output gets a small delay,
# because in a zero-delay run a flop whose clock passes more buffers would
# otherwise see its neighbour's new value.
def write_cell_models(source, project_models, target):
    own = {path.stem for path in project_models.glob("*.v")}
    files = sorted(source.glob("asap7sc7p5t_*_RVT_*.v")) + [source / "empty.v"]
    if len(files) < 6:
        raise ValueError(f"{source}: cell models missing")
    text = "".join(path.read_text() for path in files)
    text = re.sub(r"^\s*// Timing\b.*?(?=^endmodule)", "", text, flags=re.S | re.M)
    text = re.sub(r"^`timescale.*$", "", text, flags=re.M)
    modules = re.split(r"(?=^module\s)", text, flags=re.M)
    output = ["`timescale 1ns/1ps\n", modules[0]]
    for suffix in SUFFIXES:
        for module in modules[1:]:
            module = module.replace("_ASAP7_75t_R", "_ASAP7_75t" + suffix)
            name = re.match(r"module\s+(\w+)", module).group(1)
            if name in own:
                continue
            inputs = re.findall(r"\w+", " ".join(re.findall(r"^\s*input\s+([^;]*);", module, flags=re.M)))
            delayed = [pin for pin in inputs if f"delayed_{pin}" in module]
            ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
            module = module.replace("endmodule", ties + "endmodule", 1)
            if "altos_dff" in module:
                module = re.sub(r"^(\s*)buf\s*\((QN?),", rf"\1buf #({CLOCK_TO_Q_NS}) (\2,", module, flags=re.M)
            output.append(module)
    target.write_text("".join(output))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--models", default=str(Path(__file__).resolve().parent.parent / "tb/models"))
    parser.add_argument("--cells", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()
    try:
        write_cell_models(Path(args.cells), Path(args.models), Path(args.out))
    except ValueError as error:
        print(f"cell models: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
