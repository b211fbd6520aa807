#!/usr/bin/env python3
# Clock tree leaf finder

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)')
BUFFER = re.compile(r'^(BUF|HB|CKBUF)')
INVERTER = re.compile(r'^(INV|CKINV)')
FLOP = re.compile(r'^(DFF|SDF)')


def read_netlist(path):
    """Return the loads of every net as (cell, instance, pin)"""
    loads = defaultdict(list)
    pins = {}
    with open(path) as source:
        text = source.read()
    for statement in text.split(';'):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ('module', 'wire', 'input', 'output', 'assign'):
            continue
        cell, name, body = match.groups()
        connections = {pin: net.strip() for pin, net in PIN.findall(body)}
        pins[name] = (cell, connections)
        for pin, net in connections.items():
            loads[net].append((cell, name, pin))
    return loads, pins


def find_leaf(loads, pins, root):
    """Return the deepest flop reached from the root through buffers alone, with its depth"""
    if root not in pins:
        sys.exit(f'leaves: no instance {root} in the netlist')
    cell, connections = pins[root]
    frontier = [(connections['Y'], 0, False)]
    found = []
    while frontier:
        net, depth, inverted = frontier.pop()
        for cell, name, pin in loads.get(net, []):
            if FLOP.match(cell) and pin == 'CLK' and not inverted:
                found.append((depth, name))
            elif BUFFER.match(cell) and pin == 'A':
                frontier.append((pins[name][1]['Y'], depth + 1, inverted))
            elif INVERTER.match(cell) and pin == 'A':
                frontier.append((pins[name][1]['Y'], depth + 1, not inverted))
    if not found:
        sys.exit(f'leaves: no flop behind {root} through buffers alone')
    found.sort(key=lambda item: (-item[0], item[1]))
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('header')
    arguments = parser.parse_args()
    loads, pins = read_netlist(arguments.netlist)

    # Write one probe for each tree
    lines = []
    for domain in ('frl', 'pix'):
        root = f'\\u_occ_{domain}.u_or'
        depth, name = find_leaf(loads, pins, root)
        lines.append(f'`define {domain.upper()}_LEAF dut.{name} .CLK')
        print(f'leaves: {domain}_clk leaf {name.lstrip(chr(92))} CLK, {depth} buffers behind the controller')
    with open(arguments.header, 'w') as header:
        header.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
