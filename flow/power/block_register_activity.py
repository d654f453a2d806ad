#!/usr/bin/env python3
# ============================================================================
# block_register_activity.py  Controller register activity and flop power
# ============================================================================

import argparse
import bisect
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_classes import REGISTER_MASTER, read_instances, read_netlist  # noqa: E402

BIT = re.compile(r"^(.*)\[(\d+)\]$")
INDICES = re.compile(r"(\[\d+\])+$")
RANGE = re.compile(r"^\[(\d+)(?::(\d+))?\]$")

# The SystemVerilog frontend names a flop cell after the register it drives
# ($driver$tracker.state[3]), and memory_map after the array word it holds
# ($memory\tracker.frame.snap_b[2]$3669).
DRIVER = re.compile(r"^\$driver\$(.+?)(\[\d+(:\d+)?\])*$")
MEMORY = re.compile(r"^\$memory\\(.+?)\[\d+\]\$\d+$")

BANDS = [
    ("under 5%",     "<5%",   0.0,  0.05),
    ("5% to 20%",    "5-20%", 0.05, 0.20),
    ("20% and over", ">=20%", 0.20, None),
]


def fail(message):
    sys.exit(f"block_register_activity: {message}")


def flop_bit(instance):
    """RTL name of a flop's bit, without the synthesis suffix."""
    return instance.split("$_")[0]


def read_owners(path, top):
    """RTL register driving each bit of the flat elaboration, and every public name of the bit."""
    if not os.path.isfile(path):
        fail(f"{path}: no such elaboration")
    try:
        module = json.load(open(path))["modules"][top]
        netnames, cells = module["netnames"], module["cells"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: not a Yosys JSON netlist of {top} ({error})")

    names = collections.defaultdict(list)
    bit_of = {}
    for name, net in netnames.items():
        if net.get("hide_name"):
            continue
        bits, offset = net["bits"], net.get("offset", 0)
        for position, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            index = offset + (len(bits) - 1 - position if net.get("upto") else position)
            label = name if len(bits) == 1 and offset == 0 else f"{name}[{index}]"
            names[bit].append(label)
            bit_of[label] = bit

    owner = {}
    for name, cell in cells.items():
        if "dff" not in cell["type"] and cell["type"] != "$ff":
            continue
        match = DRIVER.match(name) or MEMORY.match(name)
        for bit in cell["connections"]["Q"]:
            owner[bit] = match.group(1) if match else None
    if not owner:
        fail(f"{path}: no flop cells")
    return names, bit_of, owner


def clock_sources(instances, clock_ports):
    """Clock port and clock gate of every net in the clock network."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    source = {port: (port, None) for port in clock_ports}
    pending = list(clock_ports)
    while pending:
        net = pending.pop()
        port, gate = source[net]
        for name, pin in loads[net]:
            master, pins = instances[name]
            if master.startswith(("BUF", "INV")) and pin == "A":
                onward, through = pins.get("Y"), gate
            elif master.startswith("ICG") and pin == "CLK":
                onward, through = pins.get("GCLK"), name.removesuffix(".icg")
            else:
                continue
            if onward and onward not in source:
                source[onward] = (port, through)
                pending.append(onward)
    return source


def read_header(handle, path):
    """VCD variables by dotted name: (code, most significant index, least significant index)."""
    variables = {}
    stack = []
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            stack.append(fields[2])
        elif fields[0] == "$upscope":
            stack.pop()
        elif fields[0] == "$var":
            width = int(fields[2])
            bounds = RANGE.match(fields[5]) if len(fields) > 6 else None
            if bounds:
                high = int(bounds.group(1))
                low = int(bounds.group(2)) if bounds.group(2) is not None else high
            else:
                high, low = width - 1, 0
            variables[".".join(stack + [fields[4]])] = (fields[3], high, low)
        elif fields[0] == "$enddefinitions":
            return variables
    fail(f"{path}: no $enddefinitions, not a complete VCD header")


def locate(variables, name):
    """Code and string position of one bit, MSB first as VCD writes it."""
    if name in variables:
        code, high, low = variables[name]
        if high == low:
            return code, 0
    match = BIT.match(name)
    if not match:
        return None
    base, bit = match.group(1), int(match.group(2))
    if base in variables:
        code, high, low = variables[base]
        if min(high, low) <= bit <= max(high, low):
            return code, abs(high - bit)
        return None

    # Synthesis names a flop of an unpacked array by its flat bit (e_reg[95]),
    # while the trace has one variable per element. Element 0 holds the most
    # significant bits, as in the language's packing order.
    elements = []
    while f"{base}[{len(elements)}]" in variables:
        elements.append(variables[f"{base}[{len(elements)}]"])
    if not elements:
        return None
    width = abs(elements[0][1] - elements[0][2]) + 1
    if bit >= width * len(elements):
        return None
    code, high, low = elements[len(elements) - 1 - bit // width]
    return code, abs(high - (min(high, low) + bit % width))


def read_changes(path, wanted, clocks, resets):
    """Change times by register, last change by flop, rising clock edges and reset releases.

    Each wanted flop comes with a list of its bit's names, and the first one in the trace is read.
    """
    if not os.path.isfile(path):
        fail(f"{path}: no such VCD")
    with open(path) as handle:
        variables = read_header(handle, path)

        watch = collections.defaultdict(list)
        unmatched = []
        for register, flops in wanted.items():
            for flop, candidates in flops:
                places = [place for place in (locate(variables, name) for name in candidates) if place]
                if places:
                    watch[places[0][0]].append((places[0][1], register, flop))
                else:
                    unmatched.append(candidates[0])
        if unmatched:
            fail(f"{path}: {len(unmatched)} flop bits not in the trace under any of their names, "
                 f"e.g. {', '.join(unmatched[:5])}")

        clock_code = {}
        for clock, name in clocks.items():
            if name not in variables:
                fail(f"{path}: clock {clock} ({name}) not in the trace")
            clock_code[variables[name][0]] = clock
        reset_code = {}
        for clock, name in resets.items():
            if name not in variables:
                fail(f"{path}: reset of {clock} ({name}) not in the trace")
            reset_code[variables[name][0]] = clock

        widths = {code: max(high, low) - min(high, low) + 1 for code, high, low in variables.values()}
        last = {}
        changes = collections.defaultdict(set)
        latest = {}
        edges = collections.defaultdict(list)
        releases = collections.defaultdict(list)
        time = None
        for number, line in enumerate(handle, 1):
            first = line[:1]
            try:
                if first == "#":
                    time = int(line[1:])
                    continue
                if first == "b":
                    value, code = line[1:].split()
                elif first in ("0", "1", "x", "z"):
                    value, code = first, line[1:].strip()
                else:
                    continue
            except ValueError:
                fail(f"{path}: unreadable value change {line.strip()!r}, line {number} after the header")
            if code not in widths:
                fail(f"{path}: value change for undeclared code {code!r}")
            value = value.rjust(widths[code], "0")
            before = last.get(code)
            last[code] = value
            if before is None or before == value:
                continue
            if code in clock_code and value == "1":
                edges[clock_code[code]].append(time)
            if code in reset_code and value == "0":
                releases[reset_code[code]].append(time)
            for position, register, flop in watch.get(code, ()):
                if before[position] != value[position]:
                    changes[register].add(time)
                    latest[flop] = time
    if time is None:
        fail(f"{path}: no value changes after the header")
    return changes, latest, edges, releases


def pairs(items, option):
    if any("=" not in item for item in items):
        fail(f"{option} takes PORT=SIGNAL, got {', '.join(items)}")
    return dict(item.split("=", 1) for item in items)


def unit_of(register):
    """Instance path of a register to two levels, generate blocks left out."""
    path = [part for part in register.split(".")[:-1] if not part.startswith("g_")]
    return ".".join(path[:2])


def milliwatts(value):
    return "-" if value is None else f"{value:.4f}"


def totals(rows):
    """Flops, known power, flops without power, flops behind a clock gate and flops that never change."""
    return (sum(row["flops"] for row in rows),
            sum(row["power_mw"] for row in rows if row["power_mw"] is not None),
            sum(row["flops_without_power"] for row in rows),
            sum(row["flops"] for row in rows if row["gates"]),
            sum(row["held_flops"] for row in rows))


def main():
    parser = argparse.ArgumentParser(description="Controller register activity from an RTL VCD of the top testbench")
    parser.add_argument("--netlist", required=True, help="block synthesis netlist whose flops define the registers")
    parser.add_argument("--owners", required=True, help="Yosys JSON of the flat elaboration (register_owners.tcl)")
    parser.add_argument("--top-module", default="moosomin_svr")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="VCD scope of the block, dotted")
    parser.add_argument("--clock", action="append", required=True,
                        help="PORT=SIGNAL, a clock port and the traced net below --scope that carries it")
    parser.add_argument("--reset", action="append", required=True,
                        help="PORT=SIGNAL, the active-high reset of that clock's registers below --scope")
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power run with the same flop names")
    parser.add_argument("--cycles", type=int, required=True,
                        help="rising edges of the first clock that a complete run has at least")
    parser.add_argument("--json", required=True)
    parser.add_argument("--top", type=int, default=40, help="registers listed by flops in the low bands")
    arguments = parser.parse_args()

    clocks = pairs(arguments.clock, "--clock")
    resets = pairs(arguments.reset, "--reset")
    if set(clocks) != set(resets):
        fail(f"clocks {sorted(clocks)} and resets {sorted(resets)} differ")

    # Flops and their clocks
    if not os.path.isfile(arguments.netlist):
        fail(f"{arguments.netlist}: no such netlist")
    instances = read_netlist(arguments.netlist)
    flop_pins = {name: pins for name, (master, pins) in instances.items() if REGISTER_MASTER.match(master)}
    if not flop_pins:
        fail(f"{arguments.netlist}: no flops found")

    # Registers by the RTL register that drives each flop
    names, bit_of, owner = read_owners(arguments.owners, arguments.top_module)
    registers = set(owner.values())
    source = clock_sources(instances, list(clocks))
    members = collections.defaultdict(list)
    candidates = {}
    domain = {}
    gates = collections.defaultdict(set)
    unowned = []
    for name, pins in flop_pins.items():
        if pins.get("CLK") not in source:
            fail(f"{name}: clock pin net {pins.get('CLK')} is not reached from {', '.join(clocks)}")
        bit = flop_bit(name)
        register = owner.get(bit_of.get(bit))

        # Synthesis can name a flop after logic that it folded into the flop
        # (negated[0], the LSB of -state), which no register drives before
        # optimization, so such a flop keeps its netlist name.
        if register is None:
            register = INDICES.sub("", bit)
            if register not in registers:
                unowned.append(name)
        port, gate = source[pins["CLK"]]
        if domain.setdefault(register, port) != port:
            fail(f"register {register} has flops on {domain[register]} and {port}")
        members[register].append(name)
        candidates[name] = [bit] + sorted(set(names.get(bit_of.get(bit), [])) - {bit})
        if gate:
            gates[register].add(gate)

    # Flop power of the sign-off run
    if not os.path.isfile(arguments.power):
        fail(f"{arguments.power}: no such power file")
    try:
        power = {name: values[3] * 1e3 for name, _, values in read_instances(arguments.power)}
    except (ValueError, IndexError, RuntimeError) as error:
        fail(f"{arguments.power}: unreadable power row ({error})")
    priced = [name for name in flop_pins if name in power]
    unpriced = sorted(name for name in flop_pins if name not in power)
    if not priced:
        fail(f"{arguments.power}: none of the netlist's {len(flop_pins)} flops is listed")

    # Activity
    scope = arguments.scope + "."
    wanted = {register: [(name, [scope + label for label in candidates[name]]) for name in flop_names]
              for register, flop_names in members.items()}
    changes, latest, edges, releases = read_changes(
        arguments.vcd, wanted,
        {port: scope + signal for port, signal in clocks.items()},
        {port: scope + signal for port, signal in resets.items()})
    first_clock = next(iter(clocks))
    if len(edges[first_clock]) < arguments.cycles:
        fail(f"{arguments.vcd}: {len(edges[first_clock])} rising edges of {first_clock}, "
             f"a complete run has {arguments.cycles}")
    start = {}
    for port in clocks:
        if not edges[port]:
            fail(f"{arguments.vcd}: no rising edge of {port}")
        if not releases[port]:
            fail(f"{arguments.vcd}: the reset of {port} is never released")
        start[port] = releases[port][0]

    # A change at the releasing edge still loads the reset value, so the window
    # opens at the first edge after it.
    rows = []
    for register, flop_names in sorted(members.items()):
        port = domain[register]
        window = edges[port][bisect.bisect_right(edges[port], start[port]):]
        after = {bisect.bisect_right(edges[port], time) for time in changes[register] if time > start[port]}
        flop_power = [power.get(name) for name in flop_names]
        held = [name for name in flop_names if latest.get(name, -1) <= start[port]]
        held_power = [power.get(name) for name in held]
        rows.append({
            "register": register,
            "unit": unit_of(register),
            "clock": port,
            "gates": sorted(gates[register]),
            "flops": len(flop_names),
            "cycles": len(window),
            "changed_cycles": len(after),
            "changed": len(after) / len(window),
            "held_flops": len(held),
            "held_power_mw": None if None in held_power else sum(held_power),
            "power_mw": None if None in flop_power else sum(flop_power),
            "flops_without_power": flop_power.count(None),
        })

    for row in rows:
        for label, _, low, high in BANDS:
            if row["changed"] >= low and (high is None or row["changed"] < high):
                row["band"] = label

    json.dump({"netlist": arguments.netlist, "vcd": arguments.vcd, "power": arguments.power,
               "cycles": {port: len(edges[port]) for port in clocks},
               "reset_release_vcd_time": start, "registers": rows}, open(arguments.json, "w"), indent=1)

    # Summary
    print(f"netlist {arguments.netlist}: {len(rows)} registers, {sum(row['flops'] for row in rows)} flops")
    print(f"owners  {arguments.owners}: {len(flop_pins) - len(unowned)} flops traced to the register that drives them")
    print(f"power   {arguments.power}: {len(priced)} of the flops listed")
    for port in clocks:
        window = len(edges[port]) - bisect.bisect_right(edges[port], start[port])
        print(f"trace   {port}: {len(edges[port])} rising edges, {window} after its reset is released "
              f"at VCD time {start[port]}")
    print("changed: share of the clock's cycles after reset in which any bit of the register changes")
    print("gated: flops whose clock already comes through a clock gate")
    print("held: flops that never change after reset, and their power")
    print()

    # Bands
    print(f"{'band':14s} {'registers':>9s} {'flops':>6s} {'gated':>6s} {'held':>6s} {'power mW':>9s} "
          f"{'ungated mW':>10s} {'held mW':>8s} {'flops without power':>19s}")
    for label, selected in [(label, [row for row in rows if row["band"] == label]) for label, _, _, _ in BANDS] \
            + [("total", rows)]:
        count, milli, missing, gated, held = totals(selected)
        ungated = totals([row for row in selected if not row["gates"]])[1]
        held_milli = sum(row["held_power_mw"] for row in selected if row["held_power_mw"] is not None)
        print(f"{label:14s} {len(selected):9d} {count:6d} {gated:6d} {held:6d} {milli:9.4f} {ungated:10.4f} "
              f"{held_milli:8.4f} {missing:19d}")
    print()

    # Units
    width = max(len(row["unit"]) for row in rows)
    print(f"{'unit':{width}s} {'registers':>9s} {'flops':>6s} {'gated':>6s} {'held':>6s} {'power mW':>9s}"
          + "".join(f" {'flops ' + short:>12s} {'mW ' + short:>10s}" for _, short, _, _ in BANDS))
    for unit in sorted({row["unit"] for row in rows}):
        selected = [row for row in rows if row["unit"] == unit]
        count, milli, _, gated, held = totals(selected)
        line = f"{unit:{width}s} {len(selected):9d} {count:6d} {gated:6d} {held:6d} {milli:9.4f}"
        for label, _, _, _ in BANDS:
            band_flops, band_milli, _, _, _ = totals([row for row in selected if row["band"] == label])
            line += f" {band_flops:12d} {band_milli:10.4f}"
        print(line)
    print()

    # Registers by band
    width = max(len(row["register"]) for row in rows)
    header = f"{'register':{width}s} {'clock':8s} {'flops':>5s} {'held':>5s} {'changed %':>9s} {'power mW':>9s}  gate"

    def line(row):
        gate = row["gates"][0] if len(row["gates"]) == 1 else f"{len(row['gates'])} gates" if row["gates"] else "-"
        return (f"{row['register']:{width}s} {row['clock']:8s} {row['flops']:5d} {row['held_flops']:5d} "
                f"{100 * row['changed']:9.3f} {milliwatts(row['power_mw']):>9s}  {gate}")

    by_flops = sorted(rows, key=lambda row: (-row["flops"], row["register"]))
    for label, _, _, _ in BANDS:
        selected = [row for row in by_flops if row["band"] == label]
        print(f"registers changing in {label} of cycles: {len(selected)}")
        print(header)
        for row in selected:
            print(line(row))
        print()

    # Low bands by flops
    print(f"largest {arguments.top} registers by flops among those changing in under 20% of cycles")
    print(header)
    for row in [row for row in by_flops if row["changed"] < 0.20][:arguments.top]:
        print(line(row))
    print()

    # Static after reset
    static = [row for row in rows if row["changed_cycles"] == 0]
    count, milli, _, gated, _ = totals(static)
    print(f"registers that never change after reset: {len(static)}, {count} flops ({gated} gated), {milli:.4f} mW")
    print(header)
    for row in static:
        print(line(row))

    if unowned:
        print()
        print("flops grouped by their netlist name, since no named register drives them: "
              + ", ".join(sorted(unowned)))
    if unpriced:
        print()
        print(f"flops absent from the power file, shown as - : {', '.join(unpriced)}")


if __name__ == "__main__":
    main()
