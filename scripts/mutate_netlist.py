#!/usr/bin/env python3
"""Writes a copy of a netlist with one fault, for a check that must fail.

The fault turns the first inverter whose output drives a flip-flop's D pin
into a buffer, so that flip-flop takes the complement of its next state.
Prints the inverter's name. Exits 1 when no such inverter is found.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mutate_netlist.py NETLIST COPY")
    text = open(sys.argv[1]).read()
    d_nets = set(re.findall(r'\n\s*\w*DF\w*\s+\S+\s*\([^;]*?\.D\(([^()]+?)\s*\)', text))
    pattern = re.compile(r'\n(\s*)(INVx\d+_ASAP7_75t_\w+)(\s+(\S+)\s*\(\s*\.A\([^()]+\),\s*\.Y\(([^()]+?)\s*\)\);)')
    for match in pattern.finditer(text):
        if match.group(5) in d_nets:
            cell = match.group(2)
            buffer = 'BUFx2_ASAP7_75t_' + cell.rsplit('_', 1)[1]
            mutated = text[:match.start(2)] + buffer + text[match.end(2):]
            open(sys.argv[2], 'w').write(mutated)
            print(f"{match.group(4)}: {cell} becomes {buffer}, driving {match.group(5).strip()}")
            return
    sys.exit("no inverter drives a flip-flop's D pin")


if __name__ == '__main__':
    main()
