#!/usr/bin/env python3
# Clock controller faults for the pulse test

import argparse
import re
import sys


def connections(text, instance):
    """Return the pin connections of one instance"""
    start = text.find(' ' + instance + ' ')
    if start < 0:
        sys.exit(f'plant: no instance {instance}')
    body = text[start:text.index(';', start)]
    return dict(re.findall(r'\.(\w+)\((\S+?)\)', body))


def hold(arguments):
    """Keep a PLL gate open one cycle longer"""
    with open(arguments.netlist) as source:
        text = source.read()
    register = connections(text, f'\\u_occ_{arguments.domain}.pulse_enable$_DFF_P_')
    gate_name = f'\\u_occ_{arguments.domain}.u_pll_gate.u_icg'
    gate = connections(text, gate_name)

    # Delay the enable register by one cycle
    # The register holds the enable's complement, so a second inverting flop gives the enable.
    lines = [
        ' wire fault_enable_late;',
        ' wire fault_enable_held;',
        f' DFFHQNx1_ASAP7_75t_R fault_enable_register (.CLK({register["CLK"]}), .D({register["QN"]}), .QN(fault_enable_late));',
        f' OR2x2_ASAP7_75t_R fault_enable_or (.A({gate["ENA"]}), .B(fault_enable_late), .Y(fault_enable_held));',
    ]

    # Feed the gate from the held enable
    start = text.index(' ' + gate_name + ' ')
    end = text.index(';', start)
    body = text[start:end].replace(f'.ENA({gate["ENA"]})', '.ENA(fault_enable_held)')
    text = text[:start] + body + text[end:]
    tail = text.rindex('endmodule')
    text = text[:tail] + '\n'.join(lines) + '\n' + text[tail:]
    with open(arguments.out, 'w') as out:
        out.write(text)
    print(f'fault: the {arguments.domain} PLL gate enable held for three cycles')


def stretch(arguments):
    """Delay the rise of a PLL gate's output"""
    with open(arguments.sdf) as source:
        text = source.read()
    instance = f'(INSTANCE u_occ_{arguments.domain}\\.u_pll_gate\\.u_icg)'
    start = text.find(instance)
    if start < 0:
        sys.exit(f'plant: no cell {instance} in {arguments.sdf}')
    pattern = re.compile(r'\(IOPATH CLK GCLK \([^)]*\)')
    match = pattern.search(text, start)
    if not match or text.find('(CELL', start, match.start()) >= 0:
        sys.exit(f'plant: no CLK to GCLK delay for {instance}')
    value = f'{arguments.ps:.3f}'
    text = text[:match.start()] + f'(IOPATH CLK GCLK ({value}:{value}:{value})' + text[match.end():]
    with open(arguments.out, 'w') as out:
        out.write(text)
    print(f'fault: the {arguments.domain} PLL gate output rises {value} ps after its clock')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    held = commands.add_parser('hold')
    held.add_argument('netlist')
    held.add_argument('out')
    held.add_argument('domain')
    held.set_defaults(run=hold)
    stretched = commands.add_parser('stretch')
    stretched.add_argument('sdf')
    stretched.add_argument('out')
    stretched.add_argument('domain')
    stretched.add_argument('ps', type=float)
    stretched.set_defaults(run=stretch)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == '__main__':
    main()
