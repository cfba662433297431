#!/usr/bin/env python3
"""Register groups of the RTL and a top that samples them under the testbench."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# The cells and macros stay black boxes, so that only the design's own
# registers are listed.
BLACK_BOXES = """\
(* blackbox *) module ICGx1_ASAP7_75t_L(output GCLK, input CLK, input ENA, input SE); endmodule
(* blackbox *) module fakeram_256x128(output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram_256x64(output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_256x32(output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in); endmodule
"""
REGISTER_CELLS = {"$dff", "$aldff", "$adff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adffe", "$dffsr"}
GATE_CELL = "ICGx1_ASAP7_75t_L"
MEMORY_CELL = re.compile(r"^fakeram")
BENCH = "bench"


def fail(message):
    sys.exit(f"register_sampler: {message}")


def elaborate(rtl, top, work):
    (work / "black_boxes.v").write_text(BLACK_BOXES)
    script = work / "registers.ys"
    script.write_text(
        f"read_verilog {work / 'black_boxes.v'}\n"
        f"read_slang --top {top} {' '.join(str(path) for path in rtl)}\n"
        f"hierarchy -top {top}\nproc\nflatten\nwrite_json {work / 'registers.json'}\n")
    log = work / "registers.log"
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], stdout=subprocess.DEVNULL,
                                stderr=handle).returncode
    if status != 0:
        fail(f"yosys exited {status} on the RTL, see {log}")
    return json.loads((work / "registers.json").read_text())["modules"][top]


# REGISTER GROUPS
# A group is one declared variable: a vector, or an unpacked array that the
# elaboration flattens into one, with the bits that registers drive, or an
# array written in a clocked block. Bits are counted from the flattened
# vector's LSB, which is the order of a streaming concatenation.
def register_groups(module):
    names = {}
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, position))
    registered = {}
    for cell in module["cells"].values():
        if cell["type"] not in REGISTER_CELLS:
            continue
        for bit in cell["connections"]["Q"]:
            # Bits with no public name are the assertions' $past stages.
            for name, position in names.get(bit, []):
                registered.setdefault(name, set()).add(position)
    groups = []
    for name in sorted(registered):
        groups.append({"name": name, "kind": "vector", "bits": sorted(registered[name]),
                       "width": len(module["netnames"][name]["bits"])})
    for name, memory in sorted(module.get("memories", {}).items()):
        first = memory.get("start_offset", 0)
        groups.append({"name": name, "kind": "array", "width": memory["width"],
                       "elements": list(range(first, first + memory["size"]))})
    return groups


def group_bits(group):
    if group["kind"] == "vector":
        return len(group["bits"])
    return group["width"] * len(group["elements"])


def ranges(indices):
    runs = []
    for index in sorted(indices, reverse=True):
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return runs


def reference(group, element=None):
    path = f"{BENCH}.dut.{group['name']}"
    if group["kind"] == "array":
        return f"{path}[{element}]"
    return path


# VALID PAIRS
# A data group is paired with the valid flag of its stage, named by the
# group's first word (s3_t_i with s3_valid, pp_low0_q with pp_valid_q).
def valid_of(group, singles):
    scope, _, leaf = group["name"].rpartition(".")
    stage = leaf.split("_")[0]
    if stage == leaf or "valid" in leaf:
        return None
    for candidate in (f"{stage}_valid", f"{stage}_valid_q"):
        full = f"{scope}.{candidate}" if scope else candidate
        partner = singles.get(full)
        if partner is None:
            continue
        if group["kind"] == "array" and (partner["kind"] != "array" or partner["elements"] != group["elements"]):
            continue
        if group["kind"] == "vector" and partner["kind"] != "vector":
            continue
        return partner
    return None


def write_sampler(path, groups, gates, memories, bench_top):
    singles = {group["name"]: group for group in groups if group["width"] == 1 and
               (group["kind"] == "array" or len(group["bits"]) == 1)}
    singles_number = {group["name"]: number for number, group in enumerate(groups)}
    lines = ["// Samples the design's registers at every clk edge under the unchanged testbench.",
             "`timescale 1ns/1ps", "", "module power_sampler;", "",
             f"  {bench_top} {BENCH} ();", "",
             "  longint edges = 0;", "  bit     armed = 0;", "  realtime first_edge = 0.0;",
             "  realtime last_edge = 0.0;", ""]
    compute = []
    body = []
    for number, group in enumerate(groups):
        partner = valid_of(group, singles)
        group["valid"] = partner["name"] if partner else ""
        width = group["width"] if group["kind"] == "array" else len(group["bits"])
        lines.append(f"  longint same_{number} = 0, flips_{number} = 0, idle_{number} = 0, high_{number} = 0;")
        if group["kind"] == "vector":
            lines.append(f"  logic [{width - 1}:0] last_{number}, now_{number};")
            flat = f"{{>>{{{reference(group)}}}}}"
            if width == group["width"]:
                compute.append(f"      now_{number} = {flat};")
            else:
                lines.append(f"  logic [{group['width'] - 1}:0] full_{number};")
                parts = [f"full_{number}[{high}:{low}]" for high, low in ranges(group["bits"])]
                compute.append(f"      full_{number} = {flat};")
                compute.append(f"      now_{number} = {{{', '.join(parts)}}};")
            now = f"now_{number}"
            body.append(f"        if ({now} === last_{number}) same_{number}++;")
            if partner:
                body.append(f"        else if (now_{singles_number[partner['name']]} === 1'b0) idle_{number}++;")
            body.append(f"        flips_{number} += $countones({now} ^ last_{number});")
            if width == 1:
                body.append(f"        if ({now} === 1'b1) high_{number}++;")
            sample = [f"      last_{number} = {now};"]
        else:
            elements = group["elements"]
            lines.append(f"  logic [{width - 1}:0] last_{number} [{elements[0]}:{elements[-1]}];")
            lines.append(f"  bit changed_{number}, wasted_{number};")
            body.append(f"        changed_{number} = 0;")
            body.append(f"        wasted_{number} = 0;")
            for element in elements:
                now = reference(group, element)
                body.append(f"        if ({now} !== last_{number}[{element}]) begin")
                body.append(f"          changed_{number} = 1;")
                if partner:
                    body.append(f"          if ({reference(partner, element)} === 1'b0) wasted_{number} = 1;")
                body.append("        end")
                body.append(f"        flips_{number} += $countones({now} ^ last_{number}[{element}]);")
            body.append(f"        if (!changed_{number}) same_{number}++;")
            body.append(f"        if (wasted_{number}) idle_{number}++;")
            sample = [f"      last_{number}[{element}] = {reference(group, element)};" for element in elements]
        group["sample"] = sample
    for number, gate in enumerate(gates):
        lines.append(f"  longint gate_{number} = 0;")
    for number, memory in enumerate(memories):
        lines.append(f"  longint access_{number} = 0, write_{number} = 0;")
    lines += ["", "  // SAMPLES", "  always @(posedge bench.clk) begin", "    if (bench.rst_n === 1'b1) begin"]
    lines += compute
    lines += ["      if (armed) begin", "        edges++;", "        last_edge = $realtime;"]
    lines += body
    for number, memory in enumerate(memories):
        macro = f"{BENCH}.dut.{memory}"
        lines.append(f"        if ({macro}.ce_in === 1'b1) access_{number}++;")
        lines.append(f"        if ({macro}.ce_in === 1'b1 && {macro}.we_in === 1'b1) write_{number}++;")
    lines += ["      end else begin", "        first_edge = $realtime;", "      end"]
    for group in groups:
        lines += group.pop("sample")
    lines += ["      armed = 1;", "    end else begin", "      armed = 0;", "    end", "  end", ""]
    for number, gate in enumerate(gates):
        lines.append(f"  always @(posedge {BENCH}.dut.{gate}.gclk) if (armed) gate_{number}++;")
    lines += ["", "  // COUNTS", "  final begin",
              '    $display("SAMPLE edges %0d from %0.3f to %0.3f ns", edges, first_edge, last_edge);']
    for number, group in enumerate(groups):
        lines.append(f'    $display("SAMPLE group {number} %0d %0d %0d %0d", same_{number}, flips_{number}, '
                     f'idle_{number}, high_{number});')
    for number, gate in enumerate(gates):
        lines.append(f'    $display("SAMPLE gate {number} %0d", gate_{number});')
    for number, memory in enumerate(memories):
        lines.append(f'    $display("SAMPLE memory {number} %0d %0d", access_{number}, write_{number});')
    lines += ['    $display("SAMPLE end");', "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="cqi_engine")
    parser.add_argument("--bench-top", default="cqi_engine_tb")
    parser.add_argument("--out", required=True, help="folder for the group list and the sampling top")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    module = elaborate([Path(path).resolve() for path in args.rtl], args.top, work)
    groups = register_groups(module)
    if not groups:
        fail("the RTL has no registers")
    gates = sorted(name.rpartition(".")[0] for name, cell in module["cells"].items() if cell["type"] == GATE_CELL)
    memories = sorted(name for name, cell in module["cells"].items() if MEMORY_CELL.match(cell["type"]))
    if not gates or not memories:
        fail("no clock gate or no memory in the RTL")
    write_sampler(work / "power_sampler.sv", groups, gates, memories, args.bench_top)

    with open(work / "groups.tsv", "w") as table:
        table.write("number\tgroup\tkind\tbits\twidth\tindices\tvalid\n")
        for number, group in enumerate(groups):
            indices = group["bits"] if group["kind"] == "vector" else group["elements"]
            table.write(f"{number}\t{group['name']}\t{group['kind']}\t{group_bits(group)}\t{group['width']}\t"
                        f"{','.join(map(str, indices))}\t{group['valid']}\n")
    with open(work / "gates.tsv", "w") as table:
        table.write("number\tgate\n")
        table.writelines(f"{number}\t{gate}\n" for number, gate in enumerate(gates))
    with open(work / "memories.tsv", "w") as table:
        table.write("number\tmemory\tmacro\n")
        table.writelines(f"{number}\t{memory}\t{module['cells'][memory]['type']}\n"
                         for number, memory in enumerate(memories))
    print(f"register_sampler: {len(groups)} groups of {sum(map(group_bits, groups))} bits, "
          f"{len(gates)} clock gates, {len(memories)} memories")


if __name__ == "__main__":
    main()
