#!/usr/bin/env python3
"""Writes a copy of a netlist with one fault, for a check that must fail.

The fault turns the first inverter that drives a flip-flop's D pin and nothing
else into a buffer, so that flip-flop takes the complement of its next state.
Prints the inverter, and the flip-flop on a line of its own.
Exits 1 when no such inverter is found.
"""
import re
import sys
from collections import Counter

INSTANCE = re.compile(r'\n\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*(\.[^;]*?)\);')
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mutate_netlist.py NETLIST COPY")
    text = open(sys.argv[1]).read()
    instances = []
    loads = Counter()
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        instances.append((match, pins))
        loads.update(net for net in pins.values() if net)

    # flip-flops by the net on their D pin
    flops = {}
    for match, pins in instances:
        if re.match(r'S?DFF', match.group(1)) and pins.get('D'):
            flops.setdefault(pins['D'], match.group(2))

    # One load beside the inverter's own pin keeps the fault to one flip-flop.
    for match, pins in instances:
        cell = match.group(1)
        net = pins.get('Y')
        if re.match(r'INVx\d+_ASAP7_75t_', cell) and net in flops and loads[net] == 2:
            buffer = 'BUFx2_ASAP7_75t_' + cell.rsplit('_', 1)[1]
            mutated = text[:match.start(1)] + buffer + text[match.end(1):]
            open(sys.argv[2], 'w').write(mutated)
            print(f"inverter {match.group(2)}: {cell} becomes {buffer}, driving {net}")
            register = flops[net].lstrip('\\')
            print(f"register {register}")
            return
    sys.exit("no inverter drives a flip-flop's D pin alone")


if __name__ == '__main__':
    main()
