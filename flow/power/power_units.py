#!/usr/bin/env python3
# ============================================================================
# power_units.py  Tile power by unit from the flat netlist
# ============================================================================

import argparse
import collections
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_classes import REGISTER_MASTER, classify, clock_cells, read_instances, read_netlist  # noqa: E402

# Unit of a register
# A flop keeps the name of the register bit it holds. Inside a unit that is
# prefixed with the unit's instance name (rotation.u1[3]). The tile's own
# registers, and unit outputs that took the tile port's name when the tile
# was flattened, are listed here from svr_lane.sv.
TILE_REGISTERS = {
    "coef_out": "coef",
    "sum_out": "share",
    "dec_data": "slicer",
    "phase_to_inner": "phase_error",
    "phase_to_outer": "phase_error",
    "stokes_l0": "tile",
    "stokes_l1": "tile",
    "valid": "tile",
    "mark_l1": "tile",
    "reset": "tile",
}
OUTPUT_UNITS = {
    "coef_out": "coef",
    "sum_out": "share",
    "dec_data": "slicer",
    "phase_to_inner": "phase_error",
    "phase_to_outer": "phase_error",
    "scan_out": "tile",
}
UNIT_ORDER = ["tile", "coef", "rotation", "field", "share", "derotation", "slicer", "phase_error",
              "theta_loop"]
DATA_PINS = ("D", "SI")


def register_name(instance):
    """Register of a flop, without its bit and the synthesis suffix."""
    name = instance.split("$_")[0]
    if name.endswith("]"):
        name = name[:name.rindex("[")]
    return name


def unit_of(instance):
    name = register_name(instance)
    if "." in name:
        return name.split(".")[0]
    return TILE_REGISTERS.get(name, "tile")


def port_base(net):
    return net.split("[")[0]


def attribute(instances, tree):
    """Share of every cell per unit, from the register inputs that it reaches."""
    drivers = {}
    for name, (master, pins) in instances.items():
        if REGISTER_MASTER.match(master):
            continue
        for pin, net in pins.items():
            if pin in ("Y", "YN", "CON", "SN", "GCLK", "H", "L", "CO", "S"):
                drivers[net] = name
    reached = collections.defaultdict(set)
    starts = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        if REGISTER_MASTER.match(master):
            for pin in DATA_PINS:
                if pin in pins:
                    starts[unit_of(name)].append(pins[pin])
    for net in list(drivers):
        base = port_base(net)
        if base in OUTPUT_UNITS:
            starts[OUTPUT_UNITS[base]].append(net)
    for unit, nets in starts.items():
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            cell = drivers.get(net)
            if cell is None or cell in seen or cell in tree:
                continue
            seen.add(cell)
            reached[cell].add(unit)
            master, pins = instances[cell]
            for pin, source in pins.items():
                if source != net:
                    pending.append(source)
    return reached


def main():
    parser = argparse.ArgumentParser(description="Tile power by unit")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock", action="append", default=["clk_core"])
    parser.add_argument("--run", action="append", required=True, help="LABEL=instances.tsv")
    parser.add_argument("--json", help="write the tables here as well")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    tree = clock_cells(instances, arguments.clock)
    reached = attribute(instances, tree)

    results = {}
    for item in arguments.run:
        label, path = item.split("=", 1)
        power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        cells = collections.Counter()
        registers = collections.Counter()
        register_power = collections.Counter()
        shared_mw = 0.0
        for name, master, values in read_instances(path):
            kind = classify(name, master, tree)
            if kind == "physical":
                continue
            if kind in ("clock_tree", "clock_gate"):
                units = ["clock tree"]
            elif kind == "register":
                units = [unit_of(name)]
                registers[units[0]] += 1
                register_power[units[0]] += values[3]
            else:
                units = sorted(reached.get(name, {"unattributed"}))
            if len(units) > 1:
                shared_mw += values[3] * 1e3
            for unit in units:
                cells[unit] += 1 / len(units)
                power[unit] = [a + b / len(units) for a, b in zip(power[unit], values)]
        total = sum(values[3] for values in power.values())

        print(f"{label}: tile power by unit")
        print(f"{'unit':14s} {'cells':>7s} {'flops':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} "
              f"{'total':>8s} {'flops':>8s} {'share':>6s}")
        print(f"{'':14s} {'':>7s} {'':>6s} {'mW':>9s} {'mW':>9s} {'mW':>8s} {'mW':>8s} {'mW':>8s} {'%':>6s}")
        rows = []
        order = UNIT_ORDER + ["clock tree", "unattributed"]
        order += sorted(unit for unit in power if unit not in order)
        for unit in order:
            if unit not in power:
                continue
            values = [value * 1e3 for value in power[unit]]
            rows.append({"unit": unit, "cells": round(cells[unit]), "flops": registers[unit],
                         "internal_mw": values[0], "switching_mw": values[1], "leakage_mw": values[2],
                         "total_mw": values[3], "flops_mw": register_power[unit] * 1e3,
                         "share": values[3] / (total * 1e3)})
            print(f"{unit:14s} {cells[unit]:7.0f} {registers[unit]:6d} {values[0]:9.4f} {values[1]:9.4f} "
                  f"{values[2]:8.4f} {values[3]:8.4f} {register_power[unit] * 1e3:8.4f} "
                  f"{100 * values[3] / (total * 1e3):6.2f}")
        sums = [sum(power[unit][index] for unit in power) * 1e3 for index in range(4)]
        print(f"{'total':14s} {sum(cells.values()):7.0f} {sum(registers.values()):6d} {sums[0]:9.4f} "
              f"{sums[1]:9.4f} {sums[2]:8.4f} {sums[3]:8.4f} {sum(register_power.values()) * 1e3:8.4f} "
              f"{100.0:6.2f}")
        print(f"cells reaching more than one unit, split evenly: {shared_mw:.4f} mW\n")
        results[label] = {"units": rows, "total_mw": sums[3], "shared_mw": shared_mw}

    if arguments.json:
        json.dump(results, open(arguments.json, "w"), indent=1)


if __name__ == "__main__":
    main()
