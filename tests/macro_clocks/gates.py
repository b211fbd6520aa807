# Macro clock gates of a netlist
import argparse
import re
import sys

MACROS = [f"u_line_buffer.gen_ram[{index}].u_ram" for index in range(8)] + \
         [f"u_packet_buffer.gen_ram[{index}].u_ram" for index in range(2)]
PORTS = [("wclk", "wen_in", "u_wclk_gate", "pix_clk"), ("rclk", "ren_in", "u_rclk_gate", "frl_clk")]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
DECLARATIONS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class NetlistError(Exception):
    pass


# Read the cells of the netlist
# Returns name -> (master, pins, span of the statement in the text).
def read_cells(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, connections = match.groups()
        if master in DECLARATIONS:
            continue
        name = name.lstrip("\\").strip()
        pins = {pin: net for pin, net in PIN.findall(connections)}
        cells[name] = (master, pins, match.span(3))
    return cells


# Index the cells that drive a net through a Y or GCLK pin
def index_drivers(cells):
    drivers = {}
    for name, (master, pins, _) in cells.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    return drivers


# Find the gate behind a macro clock pin
# Walks back through buffers, as the clock tree may place them after the gate.
def gate_behind(cells, drivers, net):
    for _ in range(16):
        name = drivers.get(net)
        if name is None:
            return None
        master = cells[name][0]
        if master.startswith("ICG"):
            return name
        if not re.match(r"(BUF|HB)", master):
            return None
        net = cells[name][1]["A"]
    return None


# List the macro clock pins
# Each entry: pin label, source clock net, enable net at the macro, macro pin net, gate name, port.
def clock_pins(cells):
    drivers = index_drivers(cells)
    found = []
    for prefix in MACROS:
        macro = cells.get(f"{prefix}.u_macro")
        if macro is None or not macro[0].startswith("fakeregfile_"):
            raise NetlistError(f"no macro {prefix}.u_macro")
        for clock, enable, gate_name, port in PORTS:
            gate = cells.get(f"{prefix}.{gate_name}.u_icg")
            if gate is None or not gate[0].startswith("ICG"):
                raise NetlistError(f"no clock gate {prefix}.{gate_name}.u_icg")
            pins = macro[1]
            if clock not in pins or enable not in pins:
                raise NetlistError(f"{prefix}.u_macro has no {clock} or {enable} connection")
            if gate_behind(cells, drivers, pins[clock]) != f"{prefix}.{gate_name}.u_icg":
                raise NetlistError(f"{prefix}.u_macro {clock} is not driven by {prefix}.{gate_name}.u_icg")
            found.append((f"{prefix}.{clock}", gate[1]["CLK"], pins[enable], pins[clock],
                          f"{prefix}.{gate_name}.u_icg", port))
    extra = sorted(name for name, cell in cells.items()
                   if cell[0].startswith("fakeregfile_") and name[:-len(".u_macro")] not in MACROS)
    if extra:
        raise NetlistError(f"macros beyond the expected ten: {' '.join(extra)}")
    return found


# Write a net name as Verilog source
def source_name(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) else "\\" + net.lstrip("\\") + " "


# Write the bind statements of the counters
def write_binds(pins, path):
    with open(path, "w") as out:
        for index, (label, source, enable, clock, _, port) in enumerate(pins):
            out.write(f"bind frltx macro_clock_counter #(.PIN(\"{label}\")) macro_clock_count_{index} (\n"
                      f"  .port    ({port}),\n"
                      f"  .source  ({source_name(source)}),\n"
                      f"  .enable  ({source_name(enable)}),\n"
                      f"  .pin     ({source_name(clock)}));\n\n")


# Write a copy of the netlist with one gate held open
def hold_open(text, cells, gate, pin, path):
    start, end = cells[gate][2]
    connections = text[start:end]
    changed, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}(1'b1)", connections)
    if count != 1:
        raise NetlistError(f"{gate} has no {pin} pin to tie")
    with open(path, "w") as out:
        out.write(text[:start] + changed + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--binds", help="bind file of the counters")
    parser.add_argument("--pins", help="list of the pin labels")
    parser.add_argument("--hold-open", nargs=2, metavar=("PIN", "GATE_PIN"),
                        help="tie ENA or SE of the gate of one macro clock pin to 1")
    parser.add_argument("--out", help="netlist with the gate held open")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    cells = read_cells(text)
    try:
        pins = clock_pins(cells)
    except NetlistError as error:
        print(f"gates: {error}")
        return 1
    print(f"gates: {len(pins)} macro clock pins, each behind its own gate")

    # Write the counters and the pin list
    if arguments.binds:
        write_binds(pins, arguments.binds)
    if arguments.pins:
        with open(arguments.pins, "w") as out:
            out.write("".join(f"{pin[0]}\n" for pin in pins))

    # Plant the open gate
    if arguments.hold_open:
        label, gate_pin = arguments.hold_open
        gates = [pin[4] for pin in pins if pin[0] == label]
        if not gates or gate_pin not in ("ENA", "SE") or not arguments.out:
            print(f"gates: cannot hold open the gate of {label} at {gate_pin}")
            return 1
        try:
            hold_open(text, cells, gates[0], gate_pin, arguments.out)
        except NetlistError as error:
            print(f"gates: {error}")
            return 1
        print(f"gates: {gates[0]} {gate_pin} tied to 1'b1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
