# Macro clock pin count table
import argparse
import re
import sys

LINE = re.compile(r"^pin (\S+) port_edges (\d+) source_edges (\d+) accesses (\d+) toggles (\d+) "
                  r"unknown_enables (\d+) unknown_pins (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins", help="pin labels, one a line")
    parser.add_argument("counts", help="count file of the run")
    arguments = parser.parse_args()

    # Read the counts
    expected = [line.strip() for line in open(arguments.pins) if line.strip()]
    if not expected:
        print(f"counts: FAIL, no pins listed in {arguments.pins}")
        return 1
    counts = {}
    problems = []
    try:
        lines = open(arguments.counts).read().splitlines()
    except OSError:
        print(f"counts: FAIL, no count file {arguments.counts}")
        return 1
    for line in lines:
        match = LINE.match(line)
        if not match:
            problems.append(f"unparsed line: {line}")
            continue
        pin = match.group(1)
        if pin in counts:
            problems.append(f"{pin} counted twice")
        counts[pin] = [int(value) for value in match.groups()[1:]]
    for pin in expected:
        if pin not in counts:
            problems.append(f"{pin} not counted")
    for pin in counts:
        if pin not in expected:
            problems.append(f"{pin} is not a macro clock pin of the netlist")

    # Print the table
    width = max(len(pin) for pin in expected)
    print(f"{'pin':<{width}}  {'source edges':>12}  {'accesses':>9}  {'toggles':>9}  {'toggle ratio':>12}  verdict")
    failing = []
    totals = [0, 0, 0]
    for pin in expected:
        if pin not in counts:
            continue
        port_edges, source_edges, accesses, toggles, unknown_enables, unknown_pins = counts[pin]
        verdict = "ok"
        if source_edges == 0:
            verdict = "no source edges"
        elif source_edges != port_edges:
            verdict = f"source has {source_edges} edges, port {port_edges}"
        elif accesses == 0:
            verdict = "never accessed"
        elif unknown_enables or unknown_pins:
            verdict = f"{unknown_enables} unknown enables, {unknown_pins} unknown pin values"
        elif toggles > accesses:
            verdict = f"{toggles - accesses} toggles too many"
        elif toggles < accesses:
            verdict = f"{accesses - toggles} toggles missing"
        if verdict != "ok":
            failing.append(pin)
        ratio = toggles / source_edges if source_edges else 0.0
        print(f"{pin:<{width}}  {source_edges:>12}  {accesses:>9}  {toggles:>9}  {ratio:>12.4f}  {verdict}")
        totals = [total + value for total, value in zip(totals, (source_edges, accesses, toggles))]
    ratio = totals[2] / totals[0] if totals[0] else 0.0
    print(f"{'total':<{width}}  {totals[0]:>12}  {totals[1]:>9}  {totals[2]:>9}  {ratio:>12.4f}")

    # Give the verdict
    for problem in problems:
        print(f"counts: {problem}")
    if failing:
        print(f"counts: failing pins: {' '.join(failing)}")
    if problems or failing:
        print("counts: FAIL")
        return 1
    print(f"counts: PASS, toggles equal accesses at all {len(expected)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
