#!/usr/bin/env python3
# Read enable reset fault

import argparse
import re
import sys

FLOP = "\\u_packet_buffer.read_enable$_SDFF_PP0_"
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s+\(([^;]*?)\);", re.M)


def pins(body):
    return dict((pin, net.strip()) for pin, net in PIN.findall(body))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()

    # Find the read enable flop and its D net
    flops = [match for match in INSTANCE.finditer(text) if match.group(2) == FLOP]
    data = pins(flops[0].group(3)).get("D") if len(flops) == 1 else None
    if not data:
        print(f"fault: no flop {FLOP} with a D pin")
        return 1

    # Cut the D pin from its logic
    # The reset term lies inside the synthesised logic of D, so the flop's D pin is moved to a net that
    # nothing drives, and the flop can no longer be cleared by the reset.
    flop = flops[0]
    body = re.sub(r"\.D\(([^()]*)\)", ".D(xcheck_cut_read_enable)", flop.group(3))
    text = text[:flop.start(3)] + body + text[flop.end(3):]
    open(args.out, "w").write(text)
    print(f"fault: D of {FLOP} moved from {data} to an undriven net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
