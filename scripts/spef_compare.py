"""Compare the wire capacitance and resistance of two SPEF files net by net.

Usage: spef_compare.py LABEL_A A.spef LABEL_B B.spef

Prints each file's total capacitance over the nets that both hold, the ratio of the totals, and the
median and 5th and 95th percentiles of the per-net ratios. Fails on a file that cannot be read or
holds no nets, and on two files without common nets.
"""

import statistics
import sys


def load(path):
    """Return each net's total capacitance (pF) and summed resistance (ohm), by name."""
    names = {}
    capacitance = {}
    resistance = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
                continue
            if fields[0] == "*D_NET":
                net = names.get(fields[1], fields[1])
                capacitance[net] = float(fields[2])
                resistance[net] = 0.0
                section = "net"
            elif fields[0] in ("*CONN", "*CAP"):
                section = fields[0]
            elif fields[0] == "*RES":
                section = "res"
            elif fields[0] == "*END":
                section = None
            elif section == "res" and len(fields) == 4:
                resistance[net] += float(fields[3])
    if not capacitance:
        sys.exit(f"spef_compare: FAIL, {path} holds no nets")
    return capacitance, resistance


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: spef_compare.py LABEL_A A.spef LABEL_B B.spef")
    label_a, path_a, label_b, path_b = sys.argv[1:]
    cap_a, res_a = load(path_a)
    cap_b, res_b = load(path_b)
    common = [net for net in cap_a if net in cap_b]
    if not common:
        sys.exit("spef_compare: FAIL, the files hold no common nets")
    total_a = sum(cap_a[net] for net in common)
    total_b = sum(cap_b[net] for net in common)
    caps = [cap_a[net] / cap_b[net] for net in common if cap_a[net] > 0 and cap_b[net] > 0]
    ohms = [res_a[net] / res_b[net] for net in common if res_a[net] > 0 and res_b[net] > 0]
    print(f"spef_compare: {label_a} {len(cap_a)} nets, {label_b} {len(cap_b)} nets, {len(common)} in both")
    print(f"spef_compare: total capacitance {label_a} {total_a * 1000:.1f} fF, {label_b} {total_b * 1000:.1f} fF, "
          f"ratio {total_a / total_b:.4f}")
    print(f"spef_compare: per-net capacitance ratio median {statistics.median(caps):.4f}, "
          f"5th percentile {percentile(caps, 0.05):.4f}, 95th {percentile(caps, 0.95):.4f}")
    if ohms:
        print(f"spef_compare: per-net resistance ratio median {statistics.median(ohms):.4f}")


if __name__ == "__main__":
    main()
