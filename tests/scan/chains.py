# Scan chain tracer
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "SN", "CON", "L", "H", "rdata_out"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


# One placed cell
class Cell:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins

    def kind(self):
        return re.sub(r"_ASAP7_75t_\w+$", "", self.master)


# Read the cells of the netlist
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = []
    for master, name, connections in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "module"):
            continue
        pins = {}
        for pin, net in PIN.findall(connections):
            pins[pin] = [part.strip() for part in net.strip("{}").split(",")]
        cells.append(Cell(master, name.strip(), pins))
    return text, cells


# Index the sinks and drivers of every net
def index_nets(cells):
    sinks = defaultdict(list)
    drivers = {}
    for cell in cells:
        for pin, nets in cell.pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = (cell, pin)
                else:
                    sinks[net].append((cell, pin))
    return sinks, drivers


# Sort cells by kind
def is_buffer(kind):
    return re.match(r"^(BUF|HB)", kind) is not None


def is_inverter(kind):
    return re.match(r"^(INV|CKINV)", kind) is not None


# Find the net behind a chain of buffers
# The clock tree puts buffers between a clock port and its first gates once the block is routed.
def unbuffered(net, drivers):
    while net in drivers and is_buffer(drivers[net][0].kind()):
        net = drivers[net][0].pins["A"][0]
    return net


# Find the scan loads behind a net
# Walks through buffers and inverters and returns (cell or port, inversions) for each SI pin,
# lockup latch input or scan_out port reached.
def scan_loads(net, sinks, inversions=0, seen=None):
    seen = seen if seen is not None else set()
    if net in seen:
        return []
    seen.add(net)
    found = []
    port = re.fullmatch(r"scan_out\[(\d+)\]", net)
    if port:
        found.append((int(port.group(1)), inversions))
    for cell, pin in sinks.get(net, []):
        kind = cell.kind()
        if kind.startswith("SDFH") and pin == "SI":
            found.append((cell, inversions))
        elif kind.startswith("DLL") and pin == "D":
            found.append((cell, inversions))
        elif is_buffer(kind) and pin == "A":
            found += scan_loads(cell.pins["Y"][0], sinks, inversions, seen)
        elif is_inverter(kind) and pin == "A":
            found += scan_loads(cell.pins["Y"][0], sinks, inversions + 1, seen)
    return found


# Find the root of a clock pin
# Walks up through buffers, inverters and clock gates to the clock controller's output gate, the
# register file's clock mux or a port.
def clock_root(net, drivers):
    while net in drivers:
        cell, pin = drivers[net]
        kind = cell.kind()
        if kind.startswith("ICG"):
            net = cell.pins["CLK"][0]
        elif is_buffer(kind) or is_inverter(kind):
            net = cell.pins["A"][0]
        else:
            return cell.name
    return net


# Find the clock ports that feed a tree's root cell
# A driven net is walked through even when its name ends in _clk, because the clock tree's buffer
# nets carry the port's name (clknet_leaf_0_apb_clk).
def clock_ports(cell, drivers, depth=4):
    ports = set()
    for pin, nets in cell.pins.items():
        if pin in OUTPUT_PINS:
            continue
        for net in nets:
            if net.endswith("_clk") and net not in drivers:
                ports.add(net)
            elif net in drivers and depth > 0:
                ports |= clock_ports(drivers[net][0], drivers, depth - 1)
    return ports


# Find the clock trees of the flops that feed a pin
# Walks back through logic cells, and stops at flops, latches, macros and ports.
def source_trees(net, drivers, depth=12, seen=None):
    seen = seen if seen is not None else set()
    if net in seen or net not in drivers or depth == 0:
        return set()
    seen.add(net)
    cell, pin = drivers[net]
    kind = cell.kind()
    if re.match(r"^(SDFH|DFF|DLL|DHL)", kind):
        return {clock_root(cell.pins["CLK"][0], drivers)}
    if kind.startswith("fakeregfile") or kind.startswith("TIE"):
        return set()
    trees = set()
    for input_pin, nets in cell.pins.items():
        if input_pin not in OUTPUT_PINS:
            for source in nets:
                trees |= source_trees(source, drivers, depth - 1, seen)
    return trees


# Follow one chain from scan_in to scan_out
def trace(chain, sinks, drivers):
    net = f"scan_in[{chain}]"
    stages = []
    inversions = 0
    while True:
        loads = scan_loads(net, sinks)
        if len(loads) != 1:
            names = ", ".join(str(load if isinstance(load, int) else load.name) for load, _ in loads)
            return stages, inversions, f"{len(loads)} scan loads on net {net} ({names})"
        load, path_inversions = loads[0]
        inversions += path_inversions
        if isinstance(load, int):
            if load != chain:
                return stages, inversions, f"ends on scan_out[{load}]"
            return stages, inversions, None
        if any(load is stage["cell"] for stage in stages):
            return stages, inversions, f"loops back to {load.name}"
        kind = load.kind()
        root = clock_root(load.pins["CLK"][0], drivers)
        stages.append({"cell": load, "latch": kind.startswith("DLL"), "root": root, "inversions": inversions})
        if kind.startswith("DLL"):
            net = load.pins["Q"][0]
        else:
            inversions += 1
            net = load.pins["QN"][0]


# Find a root's cell, or None for a port
def root_cell(root, drivers):
    return next((cell for cell, pin in drivers.values() if cell.name == root), None)


# Escape an instance name for a hierarchical reference
def reference(name):
    return name + " " if name.startswith("\\") else name


# Write the chain description for the bench
# Flop k of a chain is the one whose content leaves after k shifts, so flop 0 sits at scan_out.
# Flops of all chains share flat arrays, chain c starting at FIRST[c].
def write_header(path, chains, trees, drivers):
    lengths = [len(chain["flops"]) for chain in chains]
    firsts = [sum(lengths[:chain]) for chain in range(len(chains))]
    out_inverts = []
    in_inverts = []
    tree = []
    probes = []
    for chain in chains:
        total = chain["inversions"]
        for stage in reversed(chain["flops"]):
            out_inverts.append(str((total - stage["inversions"] - 1) % 2))
            in_inverts.append(str(stage["inversions"] % 2))
            tree.append(str(list(trees).index(stage["root"])))
            probes.append("dut." + reference(stage["cell"].name))

    def array(values):
        return "'{" + ", ".join(values) + "}"

    def quote(text):
        return '"' + text + '"'

    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {max(lengths)};",
        f"localparam int FLOPS = {sum(lengths)};",
        f"localparam int TREES = {len(trees)};",
        f"localparam int LENGTH [CHAINS] = {array(str(n) for n in lengths)};",
        f"localparam int FIRST [CHAINS] = {array(str(n) for n in firsts)};",
        f"localparam bit INVERTS [CHAINS] = {array(str(chain['inversions'] % 2) for chain in chains)};",
        f"localparam bit OUT_INVERTS [FLOPS] = {array(out_inverts)};",
        f"localparam bit IN_INVERTS [FLOPS] = {array(in_inverts)};",
        f"localparam int TREE [FLOPS] = {array(tree)};",
        f"localparam string TREE_NAME [TREES] = {array(quote(name) for name in trees.values())};",
        "",
        "`define SCAN_PROBES \\",
    ]
    for index, root in enumerate(trees):
        cell = root_cell(root, drivers)
        if cell:
            pin = next(pin for pin in cell.pins if pin in OUTPUT_PINS)
            lines.append(f"  assign probe_root[{index}] = dut.{reference(root)}.{pin}; \\")
        else:
            lines.append(f"  assign probe_root[{index}] = dut.{reference(root)}; \\")
    for index, name in enumerate(probes):
        lines.append(f"  assign probe_clock[{index}] = {name}.CLK; \\")
        lines.append(f"  assign probe_data[{index}] = {name}.D; \\")
        lines.append(f"  assign probe_state[{index}] = {name}.QN; \\")
    lines.append("")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--header")
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--stuck-enable", type=int)
    parser.add_argument("--closed-gate")
    parser.add_argument("--remove-latch", action="store_true")
    parser.add_argument("--foreign-end", type=int)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    # Read the netlist
    text, cells = read_netlist(arguments.netlist)
    sinks, drivers = index_nets(cells)
    width = re.search(r"input \[(\d+):0\] scan_in;", text)
    chain_count = int(width.group(1)) + 1 if width else 1

    # Name the trees by their clock ports
    trees = {}
    for cell in cells:
        if cell.kind().startswith("SDFH"):
            trees.setdefault(clock_root(cell.pins["CLK"][0], drivers), None)
    for root in trees:
        cell = root_cell(root, drivers)
        trees[root] = "+".join(sorted(clock_ports(cell, drivers) - {"scan_clk"})) if cell else root

    # Trace every chain
    chains = []
    failed = False
    chained = set()
    for chain in range(chain_count):
        stages, inversions, error = trace(chain, sinks, drivers)
        flops = [stage for stage in stages if not stage["latch"]]
        latches = [stage for stage in stages if stage["latch"]]
        chained.update(id(stage["cell"]) for stage in flops)
        order = []
        for stage in flops:
            if not order or order[-1] != trees[stage["root"]]:
                order.append(trees[stage["root"]])
        status = "broken, " + error if error else "complete"
        print(f"chain {chain:2d}: {len(flops)} flops, {len(latches)} lockup latches, "
              f"{inversions} inversions, trees {' > '.join(order)}, {status}")
        if error:
            failed = True

        # Check each crossing between trees
        # A crossing needs a latch on the launching tree between the two flops.
        previous = None
        for stage in stages:
            if previous is not None and not previous["latch"] and not stage["latch"] \
                    and previous["root"] != stage["root"]:
                print(f"chain {chain:2d}: no lockup latch from {previous['cell'].name} to {stage['cell'].name}")
                failed = True
            if stage["latch"] and previous is not None and previous["root"] != stage["root"]:
                print(f"chain {chain:2d}: lockup latch {stage['cell'].name} is not on its launching tree")
                failed = True
            previous = stage

        # Check the last flop
        # A flop named as a synchroniser's first stage, or fed only by flops of other trees, would
        # carry a metastable value to scan_out.
        if flops:
            last = flops[-1]
            sources = source_trees(last["cell"].pins["D"][0], drivers)
            foreign = sources and last["root"] not in sources
            if re.search(r"sync_q\\?\[0\\?\]", last["cell"].name) or foreign:
                print(f"chain {chain:2d}: ends on {last['cell'].name}, a synchroniser's first stage")
                failed = True
        chains.append({"flops": flops, "stages": stages, "inversions": inversions, "order": order})

    # Report flops left out of every chain
    scan_flops = [cell for cell in cells if cell.kind().startswith("SDFH")]
    unchained = [cell.name for cell in scan_flops if id(cell) not in chained]
    lengths = [len(chain["flops"]) for chain in chains]
    mean = sum(lengths) / len(lengths)
    print(f"chains: {len(chains)}, {sum(lengths)} of {len(scan_flops)} scan flops, lengths {min(lengths)} "
          f"to {max(lengths)}, spread {100 * (max(lengths) - min(lengths)) / mean:.1f}% of the mean")
    if unchained:
        print(f"chains: {len(unchained)} scan flops on no chain, such as {unchained[0]}")
        failed = True

    # Require a chain through the frl tree and another
    crossing = [number for number, chain in enumerate(chains)
                if len(chain["order"]) > 1 and any("frl_clk" in name for name in chain["order"])]
    if crossing:
        print(f"chains: chains crossing into or out of the frl tree: {' '.join(map(str, crossing))}")
    else:
        print("chains: no chain crosses into or out of the frl tree")
        failed = True

    if arguments.header and not failed:
        write_header(arguments.header, chains, trees, drivers)
        print(f"chains: wrote {arguments.header}")

    # Write a faulty copy
    if arguments.out:
        edited = text
        if arguments.break_chain is not None:
            stages = chains[arguments.break_chain]["stages"]
            middle = len(stages) // 2
            while stages[middle]["latch"] or stages[middle - 1]["latch"]:
                middle += 1
            target = stages[middle]["cell"]
            skipped = stages[middle - 1]["cell"]
            edited = rewire(edited, target.name, "SI", skipped.pins["SI"][0])
            print(f"fault: chain {arguments.break_chain} skips {skipped.name}")
        if arguments.stuck_enable is not None:
            high = next(cell.pins["H"][0] for cell in cells if cell.kind().startswith("TIEHI"))
            count = 0
            for stage in chains[arguments.stuck_enable]["flops"]:
                edited = rewire(edited, stage["cell"].name, "SE", high)
                count += 1
            print(f"fault: scan enables of the {count} flops of chain {arguments.stuck_enable} tied high")
        if arguments.closed_gate:
            low = next(cell.pins["L"][0] for cell in cells if cell.kind().startswith("TIELO"))
            gates = [cell for cell in cells if cell.kind().startswith("ICG")
                     and unbuffered(cell.pins["CLK"][0], drivers) == arguments.closed_gate]
            if not gates:
                raise SystemExit(f"fault: no clock gate on {arguments.closed_gate}")
            for cell in gates:
                edited = rewire(edited, cell.name, "ENA", low)
                print(f"fault: clock gate {cell.name} on {arguments.closed_gate} held closed")
        if arguments.remove_latch:
            latched = next(chain for chain in chains if any(stage["latch"] for stage in chain["stages"]))
            stages = latched["stages"]
            index = next(i for i, stage in enumerate(stages) if stage["latch"])
            latch = stages[index]["cell"]
            edited = rewire(edited, stages[index + 1]["cell"].name, "SI", latch.pins["D"][0])
            start = edited.index(" " + latch.name + " ")
            start = edited.rindex("\n", 0, start)
            end = edited.index(");", start) + 2
            edited = edited[:start] + edited[end:]
            print(f"fault: lockup latch {latch.name} removed")
        if arguments.foreign_end is not None:
            last = chains[arguments.foreign_end]["flops"][-1]
            other = next(cell for cell in cells if cell.kind().startswith("SDFH")
                         and clock_root(cell.pins["CLK"][0], drivers) != last["root"])
            edited = rewire(edited, last["cell"].name, "D", other.pins["QN"][0])
            print(f"fault: chain {arguments.foreign_end} ends on {last['cell'].name}, now fed from {other.name}")
        open(arguments.out, "w").write(edited)
    sys.exit(1 if failed else 0)


# Move one pin of one cell to another net
def rewire(text, name, pin, net):
    start = text.index(" " + name + " ")
    end = text.index(");", start)
    block = text[start:end]
    changed = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", block, count=1)
    if changed == block:
        raise SystemExit(f"fault: no pin {pin} on {name}")
    return text[:start] + changed + text[end:]


if __name__ == "__main__":
    main()
