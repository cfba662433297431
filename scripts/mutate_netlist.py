#!/usr/bin/env python3
"""Writes a copy of a netlist with one fault, for a check that must fail.

The fault turns an inverter that drives a flip-flop's D pin and nothing else
into a buffer, so that flip-flop takes the complement of its next state. A
flip-flop that drives an output port through one inverter or buffer is taken
first, else the first such flip-flop in the netlist.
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
    outputs = set(re.findall(r'output\s+(?:\[[^\]]*\]\s*)?(\w+)', text))
    instances = []
    loads = Counter()
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        instances.append((match, pins))
        loads.update(net for net in pins.values() if net)

    # nets one inverter or buffer away from an output port
    near_port = set()
    for match, pins in instances:
        net = pins.get('Y', '')
        if re.match(r'(INV|BUF)x', match.group(1)) and net.split('[')[0].strip() in outputs:
            near_port.add(pins.get('A'))

    # flip-flops by the net on their D pin
    flops = {}
    for match, pins in instances:
        if re.match(r'S?DFF', match.group(1)) and pins.get('D'):
            flops.setdefault(pins['D'], (match.group(2), pins.get('QN') or pins.get('Q')))

    # One load beside the inverter's own pin keeps the fault to one flip-flop.
    # A fault next to a port gives the prover a short trace: one deep in a lane
    # took it 20 minutes or more to name, close to its time budget.
    candidates = [(match, pins) for match, pins in instances
                  if re.match(r'INVx\d+_ASAP7_75t_', match.group(1))
                  and pins.get('Y') in flops and loads[pins.get('Y')] == 2]
    by_port = [(match, pins) for match, pins in candidates
               if flops[pins['Y']][1] in near_port]
    if not candidates:
        sys.exit("no inverter drives a flip-flop's D pin alone")
    match, pins = (by_port + candidates)[0]
    cell = match.group(1)
    net = pins['Y']
    buffer = 'BUFx2_ASAP7_75t_' + cell.rsplit('_', 1)[1]
    mutated = text[:match.start(1)] + buffer + text[match.end(1):]
    open(sys.argv[2], 'w').write(mutated)
    print(f"inverter {match.group(2)}: {cell} becomes {buffer}, driving {net}")
    print(f"register {flops[net][0].lstrip(chr(92))}")


if __name__ == '__main__':
    main()
