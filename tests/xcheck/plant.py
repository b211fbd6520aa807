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

    # Find the one cell that drives it
    drivers = [match for match in INSTANCE.finditer(text)
               if match.group(1) != "module" and pins(match.group(3)).get("Y") == data]
    if len(drivers) != 1:
        print(f"fault: {len(drivers)} cells drive {data}, one expected")
        return 1
    driver = drivers[0]
    inputs = pins(driver.group(3))
    if not driver.group(1).startswith("AO22") or inputs.get("A1") != inputs.get("B1"):
        print(f"fault: {driver.group(2)} ({driver.group(1)}) is not an AO22 with A1 and B1 on one net")
        return 1

    # Tie the shared term high
    # A1 and B1 carry the term that holds D low in reset, so both AND terms lose it.
    body = re.sub(r"\.(A1|B1)\(([^()]*)\)", r".\1(1'b1)", driver.group(3))
    text = text[:driver.start(3)] + body + text[driver.end(3):]
    open(args.out, "w").write(text)
    print(f"fault: {driver.group(2)} ({driver.group(1)}) A1 and B1 tied high in place of {inputs['A1']}, "
          f"which gated D of {FLOP}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
