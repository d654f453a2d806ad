# ============================================================================
# cell_report.py  Cell counts of a mapped netlist by kind and Vt
# ============================================================================

import argparse
import re
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_cells(netlist_path, module):
    cells = Counter()
    inside = False
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    with open(netlist_path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
            elif inside:
                match = instance.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    cells[match.group(1)] += 1
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells = read_cells(args.netlist, args.top)
    if not cells:
        raise SystemExit(f"no cells found for module {args.top} in {args.netlist}")

    total = sum(cells.values())
    area = sum(count * sizes.get(name, 0.0) for name, count in cells.items())
    unknown = sorted(name for name in cells if name not in sizes)

    # Groups
    flops = sum(n for name, n in cells.items() if re.match(r"(DFF|SDF|ASYNC_DFF)", name))
    gates = sum(n for name, n in cells.items() if name.startswith("ICG"))
    ties = sum(n for name, n in cells.items() if name.startswith("TIE"))
    buffers = sum(n for name, n in cells.items() if re.match(r"(BUF|HB)", name))
    by_vt = Counter()
    for name, count in cells.items():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        by_vt[FLAVOURS[match.group(1)] if match else "other"] += count

    rows = [
        ("cells", total, 100.0),
        ("flops", flops, 100.0 * flops / total),
        ("clock gates", gates, 100.0 * gates / total),
        ("buffers", buffers, 100.0 * buffers / total),
        ("tie cells", ties, 100.0 * ties / total),
    ]
    for vt in ("LVT", "RVT", "SLVT", "other"):
        if by_vt[vt]:
            rows.append((vt, by_vt[vt], 100.0 * by_vt[vt] / total))

    with open(args.out, "w") as report:
        report.write(f"Cell count of {args.top} ({args.netlist})\n\n")
        report.write(f"{'group':<14}{'count':>9}{'share %':>10}\n")
        for name, count, share in rows:
            report.write(f"{name:<14}{count:>9}{share:>10.1f}\n")
        report.write(f"\n{'cell area um2':<14}{area:>9.1f}\n")
        if unknown:
            report.write(f"cells without a LEF size: {' '.join(unknown)}\n")
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()
