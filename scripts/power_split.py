#!/usr/bin/env python3
"""Power split of the workload run."""

import argparse
import csv
import re
import sys

MACRO_MW = 3.0

parser = argparse.ArgumentParser()
parser.add_argument("instances", help="the sign-off's power/instances.tsv")
parser.add_argument("--macros", type=int, default=10, help="macros that the sign-off adds its assumption to")
arguments = parser.parse_args()


# Name the part of one instance
def part(instance, cell):
    if cell.startswith("fakeregfile"):
        return "macro pins"
    if instance.startswith("spare_"):
        return "spare cells"
    if cell.startswith("ICG") or re.match(r"clk(buf|load)|clkbuf", instance):
        return "clock tree and gates"
    if re.match(r"(SDF|DFF|DLL|DHL)", cell):
        return "registers"
    return "logic"


# Add up each part
parts = {}
leakage = {}
macros = 0
rows = 0
try:
    with open(arguments.instances) as table:
        reader = csv.DictReader(table, delimiter="\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if reader.fieldnames != expected:
            sys.exit("power_split: FAIL, the header is %s, not %s" % (reader.fieldnames, expected))
        for row in reader:
            try:
                total = float(row["total_w"]) * 1e3
                leak = float(row["leakage_w"]) * 1e3
            except (TypeError, ValueError):
                sys.exit("power_split: FAIL, unparsed line for %s" % row.get("instance"))
            name = part(row["instance"], row["cell"])
            if name == "macro pins":
                macros += 1
                parts["macro leakage"] = parts.get("macro leakage", 0.0) + leak
                total -= leak
                leak = 0.0
            parts[name] = parts.get(name, 0.0) + total
            leakage[name] = leakage.get(name, 0.0) + leak
            rows += 1
except OSError as error:
    sys.exit("power_split: FAIL, %s" % error)
if macros != arguments.macros:
    sys.exit("power_split: FAIL, %d macros in the table, %d expected" % (macros, arguments.macros))

# Print the split
parts["macro assumption"] = MACRO_MW * macros
order = ["macro assumption", "macro pins", "macro leakage", "registers", "clock tree and gates", "logic",
         "spare cells"]
print("power_split: %d instances from %s" % (rows, arguments.instances))
for name in order:
    value = parts.get(name, 0.0)
    cells = leakage.get(name)
    note = "" if cells is None or name == "macro pins" else ", %.3f mW of it leakage" % cells
    print("power_split: %-22s %8.3f mW%s" % (name, value, note))
print("power_split: %-22s %8.3f mW" % ("total", sum(parts.values())))
