#!/usr/bin/env python3
# ============================================================================
# power_classes.py  Power of a sign-off run by cell class
# ============================================================================

import argparse
import collections
import csv
import json
import re
import sys

# Class rule, first match wins
#   macro          a master outside the standard-cell kit (SRAM, hardened tile)
#   filler or tap  FILLER*, TAPCELL*, DECAP*
#   clock gate     ICG*
#   register       a flop or latch master (DFF*, SDF*, DHL*, DLL*, ASYNC*)
#   clock tree     a buffer or inverter whose input is a clock net, traced
#                  from the clock ports through buffers, inverters and gates
#   hold buffer    named hold<N> by repair_timing -hold (tree stage and ECO)
#   repair buffer  named by the resizer at placement and repair: input<N> and
#                  output<N> (buffer_ports), place<N> (timing-driven global
#                  placement), load_slew, wire, max_cap, fanout, split and
#                  rebuffer (repair_design, repair_timing), clone (gate cloning)
#   combinational  everything else, synthesis cells and ties
CLASSES = [
    ("combinational", "combinational logic"),
    ("register", "registers (flops)"),
    ("clock_tree", "clock-tree buffers and inverters"),
    ("clock_gate", "clock gates (ICG)"),
    ("repair", "buffers from placement and timing repair"),
    ("hold", "hold buffers"),
    ("macro", "macros"),
    ("physical", "fillers and taps"),
]
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
PHYSICAL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REPAIR_NAME = re.compile(r"^(input|output|place|load_slew|wire|max_cap|fanout|split|rebuffer|clone)\d+$")
HOLD_NAME = re.compile(r"^hold\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[\w$\[\]\.]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    """Instances of the top module as name -> (master, {pin: net})."""
    instances = {}
    text = open(path).read()
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances


def clock_cells(instances, clock_ports):
    """Buffers and inverters driven from a clock port, through each other and ICGs."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    tree = set()
    pending = list(clock_ports)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name, pin in loads[net]:
            master, pins = instances[name]
            if master.startswith(("BUF", "INV")) and pin == "A":
                tree.add(name)
                onward = pins.get("Y")
            elif master.startswith("ICG") and pin == "CLK":
                onward = pins.get("GCLK")
            else:
                continue
            if onward and onward not in seen:
                seen.add(onward)
                pending.append(onward)
    return tree


def classify(name, master, tree):
    if not KIT_SUFFIX.search(master):
        return "macro"
    if PHYSICAL_MASTER.match(master):
        return "physical"
    if master.startswith("ICG"):
        return "clock_gate"
    if REGISTER_MASTER.match(master):
        return "register"
    if name in tree:
        return "clock_tree"
    if HOLD_NAME.match(name):
        return "hold"
    if REPAIR_NAME.match(name):
        return "repair"
    return "combinational"


def read_instances(path):
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader)
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{path}: unexpected header {header}")
        for row in reader:
            yield row[0], row[1], [float(value) for value in row[2:6]]


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by cell class")
    parser.add_argument("instances", help="instances.tsv of the sign-off power run")
    parser.add_argument("--netlist", required=True, help="final netlist of the same database")
    parser.add_argument("--clock", action="append", default=[], help="clock port (repeat)")
    parser.add_argument("--tile", action="append", default=[],
                        help="MASTER=instances.tsv, a hardened tile counted at its own run")
    parser.add_argument("--macro-mw", action="append", default=[],
                        help="MASTER=mW added per instance, as the configuration counts")
    parser.add_argument("--report", help="report.json of the run, for its power_mw")
    parser.add_argument("--json", help="write the table here as well")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    tree = clock_cells(instances, arguments.clock)

    zero = lambda: [0.0, 0.0, 0.0, 0.0]
    power = collections.defaultdict(zero)
    count = collections.Counter()
    missing = 0
    macro_rows = collections.OrderedDict()
    tiles = {}
    for item in arguments.tile:
        master, path = item.split("=", 1)
        total = zero()
        for _, _, values in read_instances(path):
            total = [a + b for a, b in zip(total, values)]
        tiles[master] = total
    added_mw = {item.split("=")[0]: float(item.split("=")[1]) for item in arguments.macro_mw}

    for name, master, values in read_instances(arguments.instances):
        if name not in instances and not PHYSICAL_MASTER.match(master):
            missing += 1
        kind = classify(name, master, tree)
        count[kind] += 1
        if master in tiles:
            values = tiles[master]
        power[kind] = [a + b for a, b in zip(power[kind], values)]
        if kind == "macro":
            row = macro_rows.setdefault(master, [0, zero()])
            row[0] += 1
            row[1] = [a + b for a, b in zip(row[1], values)]

    configured = sum(added_mw.get(master, 0.0) * row[0] for master, row in macro_rows.items())
    total = [sum(power[kind][index] for kind, _ in CLASSES) for index in range(4)]
    total_mw = total[3] * 1e3 + configured

    # Table
    print(f"{'class':44s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>9s} {'share':>6s}")
    print(f"{'':44s} {'':>7s} {'mW':>9s} {'mW':>9s} {'mW':>8s} {'mW':>9s} {'%':>6s}")
    table = []
    for kind, label in CLASSES:
        values = [value * 1e3 for value in power[kind]]
        table.append({"class": kind, "label": label, "cells": count[kind],
                      "internal_mw": values[0], "switching_mw": values[1],
                      "leakage_mw": values[2], "total_mw": values[3]})
        print(f"{label:44s} {count[kind]:7d} {values[0]:9.4f} {values[1]:9.4f} {values[2]:8.4f} "
              f"{values[3]:9.4f} {100 * values[3] / total_mw:6.2f}")
    for master, (number, values) in macro_rows.items():
        label = f"  of which {master} ({number})"
        at = " at its own run" if master in tiles else ""
        print(f"{label + at:44s} {number:7d} {values[0] * 1e3:9.4f} {values[1] * 1e3:9.4f} "
              f"{values[2] * 1e3:8.4f} {values[3] * 1e3:9.4f} {100 * values[3] * 1e3 / total_mw:6.2f}")
    for master, milliwatts in added_mw.items():
        number = macro_rows.get(master, [0])[0]
        label = f"{master} as configured ({number} x {milliwatts:g} mW)"
        print(f"{label:44s} {'':7s} {'':9s} {'':9s} {'':8s} {number * milliwatts:9.4f} "
              f"{100 * number * milliwatts / total_mw:6.2f}")
    print(f"{'total':44s} {sum(count.values()):7d} {total[0] * 1e3:9.4f} {total[1] * 1e3:9.4f} "
          f"{total[2] * 1e3:8.4f} {total_mw:9.4f} {100.0:6.2f}")

    # Against the run's own figure
    if arguments.report:
        reported = json.load(open(arguments.report))["figures"]["power_mw"]
        print(f"sign-off power_mw {reported:.6f}, classes {total_mw:.6f}, difference {total_mw - reported:+.3e} mW")
    print(f"clock-tree cells traced from {', '.join(arguments.clock)}: {len(tree)}")
    if missing:
        print(f"instances absent from the netlist: {missing}")

    if arguments.json:
        macros = [{"master": master, "cells": number, "own_run": master in tiles,
                   "internal_mw": values[0] * 1e3, "switching_mw": values[1] * 1e3,
                   "leakage_mw": values[2] * 1e3, "total_mw": values[3] * 1e3}
                  for master, (number, values) in macro_rows.items()]
        counted = [{"master": master, "cells": macro_rows.get(master, [0])[0], "mw_each": milliwatts,
                    "total_mw": macro_rows.get(master, [0])[0] * milliwatts}
                   for master, milliwatts in added_mw.items()]
        json.dump({"classes": table, "macros": macros, "configured": counted, "total_mw": total_mw,
                   "configured_mw": configured}, open(arguments.json, "w"), indent=1)


if __name__ == "__main__":
    main()
