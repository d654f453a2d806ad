# ============================================================================
# netlist.py  Scan chains and gated reset flops of the netlists
# ============================================================================

import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^(SDFH|DFF|ASYNC_DFF)\w*_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "rd_out"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def escaped(name):
    """Verilog reference to a netlist instance name."""
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.drivers = {}


def read_netlist(path):
    """Modules of a structural netlist as written by OpenROAD."""
    modules = {}
    module = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if module is None:
                found = re.match(r"^\s*module\s+(\S+)", line)
                if found:
                    module = Module(found.group(1))
                    statement = line if ";" not in line else ""
                continue
            if statement:
                statement += line
                if ";" in line:
                    statement = ""
                continue
            if not line.strip():
                continue
            if re.match(r"^\s*endmodule", line):
                modules[module.name] = module
                module = None
                continue
            port = PORT.match(line)
            if port:
                direction, high, low, name = port.groups()
                module.ports[name] = (direction, int(high) if high else None, int(low) if low else None)
                continue
            if re.match(r"^\s*(wire|assign)\b", line):
                if line.strip().startswith("assign"):
                    sys.exit(f"netlist: assign statements are not read ({path}: {line.strip()})")
                continue
            statement = line
            while ";" not in statement:
                statement += next(handle)
            found = INSTANCE.match(statement)
            statement = ""
            if not found:
                continue
            cell, name, body = found.groups()
            module.instances[net_name(name)] = (cell, {pin: expression for pin, expression in PIN.findall(body)})
    return modules


def bits(expression):
    """Nets of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [net_name(part) for part in expression[1:-1].split(",")]
    return [net_name(expression)]


def connect(module, library):
    """Driver of every net, with bus pins of hierarchical cells split into bits."""
    for name, (cell, pins) in module.instances.items():
        for pin, expression in pins.items():
            nets = bits(expression)
            if cell in library:
                direction, high, low = library[cell].ports[pin]
                indices = list(range(high, low - 1, -1)) if high is not None else [None]
                output = direction == "output"
            else:
                indices = [None] * len(nets)
                output = pin in CELL_OUTPUTS
            for index, net in zip(indices, nets):
                pin_bit = pin if index is None else f"{pin}[{index}]"
                if output:
                    module.drivers[net] = (name, pin_bit)


def load(paths):
    """The first netlist's top module, with every other netlist's modules as its library."""
    library = {}
    top = None
    for path in paths:
        modules = read_netlist(path)
        if top is None:
            top = list(modules.values())[-1]
        library.update({name: module for name, module in modules.items() if module is not top})
    for module in [top] + list(library.values()):
        connect(module, library)
    return top, library


def input_net(module, instance, pin):
    return bits(module.instances[instance][1][pin])[0]


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def trace_chain(module, library, chain, summaries):
    """Walk from scan_out[chain] back to scan_in[chain], counting flops and inversions."""
    net = f"scan_out[{chain}]"
    flops = 0
    inversions = 0
    names = []
    seen = set()
    while True:
        if net == f"scan_in[{chain}]":
            return {"flops": flops, "inversions": inversions, "names": names, "error": None}
        if net in seen or net not in module.drivers:
            return {"flops": flops, "inversions": inversions, "names": names, "error": f"no driver for net {net}"}
        seen.add(net)
        instance, pin = module.drivers[net]
        cell = module.instances[instance][0]
        if BUFFER.match(cell):
            net = input_net(module, instance, "A")
        elif INVERTER.match(cell):
            inversions += 1
            net = input_net(module, instance, "A")
        elif SCAN_FLOP.match(cell) and pin == "QN":
            flops += 1
            inversions += 1
            names.append((instance, flops))
            net = input_net(module, instance, "SI")
        elif cell in summaries and pin.startswith("scan_out["):
            index = int(pin[9:-1])
            inner = summaries[cell][index]
            if inner["error"]:
                return {"flops": flops, "inversions": inversions, "names": names,
                        "error": f"{instance}: {inner['error']}"}
            flops += inner["flops"]
            inversions += inner["inversions"]
            connection = module.instances[instance][1]["scan_in"]
            width = library[cell].ports["scan_in"][1] + 1
            net = bits(connection)[width - 1 - index]
        else:
            return {"flops": flops, "inversions": inversions, "names": names,
                    "error": f"net {net} is driven by {cell} {instance}.{pin}"}


def count_scan_flops(module, library):
    total = 0
    for cell, _ in module.instances.values():
        if SCAN_FLOP.match(cell):
            total += 1
        elif cell in library:
            total += count_scan_flops(library[cell], library)
    return total


def chains(module, library):
    summaries = {}
    for name, inner in library.items():
        if "scan_out" in inner.ports:
            count = inner.ports["scan_out"][1] + 1
            summaries[name] = [trace_chain(inner, library, chain, {}) for chain in range(count)]
    count = module.ports["scan_out"][1] + 1
    return [trace_chain(module, library, chain, summaries) for chain in range(count)]


# ----------------------------------------------------------------------------
# Flops behind clock gates
# ----------------------------------------------------------------------------

def clock_gate(module, flop):
    """The clock gate that drives a flop's clock through repeaters, or None."""
    net = input_net(module, flop, "CLK")
    while net in module.drivers:
        instance, pin = module.drivers[net]
        cell = module.instances[instance][0]
        if CLOCK_GATE.match(cell):
            return instance
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            return None
        net = input_net(module, instance, "A")
    return None


def gated_flops(module, library, prefix=""):
    """(gate, flop path) for every flop behind a clock gate, tiles included."""
    found = []
    for name, (cell, pins) in module.instances.items():
        if FLOP.match(cell) and "CLK" in pins:
            gate = clock_gate(module, name)
            if gate is not None:
                found.append((prefix + gate, prefix + name, [name]))
        elif cell in library:
            for gate, path, parts in gated_flops(library[cell], library, prefix + name + "."):
                found.append((gate, path, [name] + parts))
    return found


def reset_gates(rtl_json):
    """Register bits per clock gate in the RTL, split by whether the gate's own reset clears them."""
    design = json.load(open(rtl_json))
    top = next(module for module in design["modules"].values() if module["attributes"].get("top"))
    nets = top["netnames"]
    cells = top["cells"]
    gates = {}
    for name, cell in cells.items():
        if CLOCK_GATE.match(cell["type"]):
            reset_name = name[:-len(".icg")] + ".reset"
            reset_bit = nets[reset_name]["bits"][0] if reset_name in nets else None
            gates[cell["connections"]["GCLK"][0]] = (name, reset_bit)
    table = {name: {"reset": 0, "other": 0} for name, _ in gates.values()}
    for cell in cells.values():
        if "dff" not in cell["type"] or "CLK" not in cell["connections"]:
            continue
        clock = cell["connections"]["CLK"][0]
        if clock not in gates:
            continue
        name, reset_bit = gates[clock]
        reset = cell["connections"].get("SRST", [None])[0]
        active_high = str(cell["parameters"].get("SRST_POLARITY", "1")).endswith("1")
        kind = "reset" if reset is not None and reset == reset_bit and active_high else "other"
        table[name][kind] += len(cell["connections"]["Q"])
    return table


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def write_chains(arguments):
    module, library = load(arguments.netlists)
    result = chains(module, library)
    failed = 0
    with open(arguments.output, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(result)};\n")
        handle.write("int chain_length [CHAINS];\n")
        handle.write("bit chain_inverts [CHAINS];\n")
        handle.write("task automatic load_chains();\n")
        for index, chain in enumerate(result):
            handle.write(f"  chain_length[{index}] = {chain['flops']};\n")
            handle.write(f"  chain_inverts[{index}] = {chain['inversions'] % 2};\n")
        handle.write("endtask\n")
    total = count_scan_flops(module, library)
    chained = sum(chain["flops"] for chain in result)
    if chained != total:
        failed = 1
    print(f"{'PASS' if chained == total else 'FAIL'}  {chained} of {total} scan flops on the chains")
    for index, chain in enumerate(result):
        if chain["error"] or chain["flops"] == 0:
            failed = 1
            print(f"FAIL  trace chain {index}: {chain['error'] or 'no flops'} after {chain['flops']} flops")
        else:
            print(f"PASS  trace chain {index}: {chain['flops']} flops, {chain['inversions']} inversions")

    # Named flops of the top, each on exactly one chain
    for pattern in arguments.flop:
        found = [(index, chain["flops"] - from_out + 1, name)
                 for index, chain in enumerate(result) for name, from_out in chain["names"] if re.search(pattern, name)]
        if len(found) != 1:
            failed = 1
            print(f"FAIL  {len(found)} flops on the chains match {pattern}")
            continue
        index, position, name = found[0]
        print(f"PASS  {name} is flop {position} of chain {index}, counted from scan_in")
    return failed


def write_resets(arguments):
    module, library = load(arguments.netlists)
    table = reset_gates(arguments.rtl)
    flops = gated_flops(module, library)
    by_gate = {}
    for gate, path, parts in flops:
        by_gate.setdefault(gate, []).append(parts)
    failed = 0
    with open(arguments.output, "w") as handle:
        handle.write("task automatic check_gated_resets();\n")
        for gate, counts in sorted(table.items()):
            members = by_gate.get(gate, [])
            if counts["reset"] and counts["other"]:
                failed = 1
                print(f"FAIL  gate {gate}: {counts['reset']} reset and {counts['other']} other register bits")
                continue
            if not counts["reset"]:
                print(f"INFO  gate {gate}: {counts['other']} register bits without reset, not checked")
                continue
            if not members:
                failed = 1
                print(f"FAIL  gate {gate}: {counts['reset']} reset bits in the RTL, no flop behind it in the netlist")
                continue
            if len(members) != counts["reset"]:
                failed = 1
                print(f"FAIL  gate {gate}: {counts['reset']} reset bits in the RTL, {len(members)} flops in the netlist")
            else:
                print(f"INFO  gate {gate}: {counts['reset']} reset bits in the RTL, {len(members)} flops in the netlist")
            for parts in members:
                reference = "dut." + ".".join(escaped(part) for part in parts) + ".QN"
                label = ".".join(parts)
                handle.write(f'  check_known("{label}", {reference});\n')
        handle.write("endtask\n")
    missing = sorted(set(by_gate) - set(table))
    for gate in missing:
        failed = 1
        print(f"FAIL  gate {gate}: in the netlist but not in the RTL")

    # Named flops of the top, as macros for the testbench
    with open(arguments.output, "a") as handle:
        for request in arguments.flop:
            macro, pattern = request.split("=", 1)
            found = [name for name, (cell, pins) in module.instances.items()
                     if FLOP.match(cell) and "QN" in pins and re.search(pattern, name)]
            if len(found) != 1:
                failed = 1
                print(f"FAIL  {len(found)} flops match {pattern} for {macro}")
                continue
            handle.write(f"`define {macro} dut.{escaped(found[0])}.QN\n")
            print(f"INFO  {macro} is the output of {found[0]}")
    return failed


def write_tied(arguments):
    """Copy of a netlist with one pin of the n-th matching cell tied to a constant."""
    text = open(arguments.input).read()
    cell = re.compile(arguments.cell)
    instance = re.compile(arguments.instance)
    count = 0
    for found in re.finditer(r"^ ([A-Za-z_]\w*) (\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if not cell.match(found.group(1)) or not instance.search(net_name(found.group(2))):
            continue
        count += 1
        if count < arguments.nth:
            continue
        end = text.index(";", found.end())
        statement = text[found.start():end]
        tied, replaced = re.subn(rf"\.{arguments.pin}\([^()]*\)", f".{arguments.pin}(1'b{arguments.value})", statement)
        if replaced != 1:
            sys.exit(f"netlist: {found.group(2)} has no pin {arguments.pin}")
        open(arguments.output, "w").write(text[:found.start()] + tied + text[end:])
        print(f"tied {found.group(2).strip()}.{arguments.pin} to {arguments.value}")
        return 0
    sys.exit(f"netlist: fewer than {arguments.nth} cells match {arguments.cell} {arguments.instance}")


def main():
    parser = argparse.ArgumentParser(description="Scan chains and gated reset flops of the netlists")
    commands = parser.add_subparsers(dest="command", required=True)
    chain_command = commands.add_parser("chains", help="trace the scan chains")
    chain_command.add_argument("--output", required=True)
    chain_command.add_argument("--flop", action="append", default=[],
                               help="top-level flop name pattern that must sit on exactly one chain")
    chain_command.add_argument("netlists", nargs="+", help="top netlist first, then the tile's")
    reset_command = commands.add_parser("resets", help="list the reset flops behind clock gates")
    reset_command.add_argument("--rtl", required=True, help="flattened RTL as Yosys JSON")
    reset_command.add_argument("--output", required=True)
    reset_command.add_argument("--flop", action="append", default=[],
                               help="MACRO=PATTERN, a top-level flop whose QN the testbench reads as `MACRO")
    reset_command.add_argument("netlists", nargs="+", help="top netlist first, then the tile's")
    tie_command = commands.add_parser("tie", help="tie one pin of one cell, for the fault runs")
    tie_command.add_argument("--cell", required=True, help="cell name pattern")
    tie_command.add_argument("--instance", default="", help="instance name pattern")
    tie_command.add_argument("--nth", type=int, default=1, help="which matching cell, from 1 in file order")
    tie_command.add_argument("--pin", required=True)
    tie_command.add_argument("--value", choices=("0", "1"), default="0")
    tie_command.add_argument("input")
    tie_command.add_argument("output")
    arguments = parser.parse_args()
    if arguments.command == "chains":
        sys.exit(write_chains(arguments))
    if arguments.command == "tie":
        sys.exit(write_tied(arguments))
    sys.exit(write_resets(arguments))


if __name__ == "__main__":
    main()
