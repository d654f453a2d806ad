#!/usr/bin/env python3
# ============================================================================
# register_activity.py  Share of cycles in which each register changes
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_classes import REGISTER_MASTER, read_instances, read_netlist  # noqa: E402
from power_units import unit_of  # noqa: E402

INDICES = re.compile(r"(\[\d+\])+$")
RANGE = re.compile(r"\[(\d+):(\d+)\]")


def group_name(instance):
    """Register of a flop, without its bit indices and the synthesis suffix."""
    return INDICES.sub("", instance.split("$_")[0])


def read_vcd(path, wanted, clocks):
    """Change times of the wanted variables, by full name, and rising edges of the clocks.

    A bit of a vector variable is matched by its index.
    """
    codes = collections.defaultdict(list)
    clock_codes = {}
    stack = []
    changes = collections.defaultdict(set)
    declared = set()
    edges = collections.Counter()
    width = {}
    last = {}
    time = 0
    with open(path) as handle:
        for line in handle:
            line = line.lstrip()
            if line.startswith("$scope"):
                stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                fields = line.split()
                name = fields[4].replace("\\", "")
                full = ".".join(stack + [name])
                base = INDICES.sub("", full)
                match = full if full in wanted else base if base in wanted else None
                width[fields[3]] = int(fields[2])
                if match:
                    codes[fields[3]].append((None, match))
                    declared.add(match)
                bits = RANGE.match(fields[5]) if len(fields) > 6 else None
                if bits:
                    high, low = int(bits.group(1)), int(bits.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        if f"{full}[{bit}]" in wanted:
                            codes[fields[3]].append((abs(high - bit), f"{full}[{bit}]"))
                            declared.add(f"{full}[{bit}]")
                if full in clocks:
                    clock_codes[fields[3]] = full
            elif line.startswith("$enddefinitions"):
                break
        for line in handle:
            first = line[0]
            if first == "#":
                time = int(line[1:])
                continue
            if first == "b":
                value, code = line[1:].split()
            elif first in "01xz":
                value, code = first, line[1:].strip()
            else:
                continue
            if code in clock_codes:
                if value == "1" and last.get(code) != "1":
                    edges[clock_codes[code]] += 1
                last[code] = value
            if code in codes:
                after = value.rjust(width[code], "0")
                before = last.get(code)
                if time > 0 and before is not None:
                    for position, name in codes[code]:
                        if position is None or before[position] != after[position]:
                            changes[name].add(time)
                last[code] = after
    return changes, declared, edges


def main():
    parser = argparse.ArgumentParser(description="Register activity from a replay VCD")
    parser.add_argument("--netlist", required=True, help="netlist whose flops define the registers")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="VCD scope of the netlist's module, dotted")
    parser.add_argument("--power", help="instances.tsv with each flop's power")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--below", type=float, default=0.05, help="list groups changing in fewer cycles")
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    flops = {name: pins for name, (master, pins) in instances.items() if REGISTER_MASTER.match(master)}

    # Flop outputs
    groups = collections.defaultdict(list)
    signal = {}
    for name, pins in flops.items():
        groups[group_name(name)].append(name)
        net = pins.get("QN") or pins.get("Q")
        if net:
            signal[name] = f"{arguments.scope}.{net}"
    clock = f"{arguments.scope}.{arguments.clock}"
    changes, declared, edges = read_vcd(arguments.vcd, set(signal.values()), {clock})
    cycles = edges[clock]

    power = {}
    if arguments.power:
        power = {name: values[3] for name, _, values in read_instances(arguments.power)}

    table = []
    unmatched = 0
    for group, members in sorted(groups.items()):
        times = set()
        for member in members:
            times |= changes.get(signal.get(member), set())
        row = {"register": group, "unit": unit_of(members[0]), "flops": len(members), "changed": len(times) / cycles,
               "power_mw": sum(power.get(member, 0.0) for member in members) * 1e3}
        if not any(signal.get(member) in declared for member in members):
            row["changed"] = None
            unmatched += 1
        table.append(row)
    json.dump({"cycles": cycles, "registers": table}, open(arguments.json, "w"), indent=1)

    # Low-activity groups
    measured = [row for row in table if row["changed"] is not None]
    low = sorted((row for row in measured if row["changed"] < arguments.below), key=lambda row: row["changed"])
    print(f"{cycles} cycles, {len(table)} registers, {len(flops)} flops, {unmatched} registers not in the VCD")
    print(f"registers changing in fewer than {100 * arguments.below:g}% of cycles")
    print(f"{'register':48s} {'unit':12s} {'flops':>5s} {'changed':>8s} {'power':>8s}")
    print(f"{'':48s} {'':12s} {'':>5s} {'%':>8s} {'mW':>8s}")
    for row in low:
        print(f"{row['register']:48s} {row['unit']:12s} {row['flops']:5d} {100 * row['changed']:8.3f} "
              f"{row['power_mw']:8.4f}")
    print(f"{'total':48s} {'':12s} {sum(row['flops'] for row in low):5d} {'':>8s} "
          f"{sum(row['power_mw'] for row in low):8.4f}")
    print(f"all measured registers: {sum(row['flops'] for row in measured)} flops, "
          f"{sum(row['power_mw'] for row in measured):.4f} mW")
    if unmatched:
        print("registers not found in the VCD: "
              + ", ".join(row["register"] for row in table if row["changed"] is None))


if __name__ == "__main__":
    main()
