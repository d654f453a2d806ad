# ============================================================================
# liberty_compare.py  Tile Liberty arcs against flat boundary figures
# ============================================================================

import argparse
import re
import sys

TOLERANCE_PS = 15.0
FIGURES = ("setup", "hold", "clock_to_out", "clock_to_out_early")
MARKS = ("constant", "setup_unreached", "hold_unreached")

# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if match is None:
            rest = text[position:].strip()
            if rest:
                line = text.count("\n", 0, position) + 1
                raise ValueError(f"Liberty: unparsed text at line {line}: {rest[:40]!r}")
            return
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if string is not None:
            yield string[1:-1]
        elif punctuation is not None:
            yield punctuation
        elif word is not None:
            yield word


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ValueError("Liberty: file ends inside a group")
        token = stream[position]
        if expected is not None and token != expected:
            raise ValueError(f"Liberty: expected {expected!r}, found {token!r} (token {position})")
        position += 1
        return token

    def statement(parent):
        name = take()
        token = take()
        if token == ":":
            value = take()
            if stream[position] == ";":
                take(";")
            parent.attributes[name] = value
            return
        if token != "(":
            raise ValueError(f"Liberty: expected ':' or '(' after {name!r}, found {token!r}")
        arguments = []
        while stream[position] != ")":
            token = take()
            if token != ",":
                arguments.append(token)
        take(")")
        if position < len(stream) and stream[position] == "{":
            take("{")
            group = Group(name, arguments)
            while stream[position] != "}":
                statement(group)
            take("}")
            parent.children.append(group)
        else:
            if position < len(stream) and stream[position] == ";":
                take(";")
            parent.attributes.setdefault(name, []).append(arguments)

    root = Group("root", [])
    while position < len(stream):
        statement(root)
    return root


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def interpolate(axis, values, x):
    if len(values) == 1:
        return values[0]
    for k in range(len(axis) - 1):
        if x <= axis[k + 1] or k == len(axis) - 2:
            x0, x1 = axis[k], axis[k + 1]
            return values[k] + (values[k + 1] - values[k]) * (x - x0) / (x1 - x0)
    raise ValueError("table without points")


def liberty_arcs(path):
    """{pin: {figure: arc}} for the pins timed against clk_core"""
    library = parse_liberty(open(path).read())
    cells = [cell for group in library.find("library") for cell in group.find("cell")]
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell, found {len(cells)}")
    pins = []
    pending = [cells[0]]
    while pending:
        group = pending.pop()
        pins += group.find("pin")
        pending += group.find("bus")
    arcs = {}
    for pin in pins:
        name = pin.arguments[0]
        for timing in pin.find("timing"):
            if timing.attributes.get("related_pin") != "clk_core":
                continue
            kind = timing.attributes.get("timing_type")
            if kind in ("setup_rising", "hold_rising"):
                figure = kind.split("_")[0]
                rise = numbers(timing.find("rise_constraint")[0].attributes["values"][0])
                fall = numbers(timing.find("fall_constraint")[0].attributes["values"][0])
                if len(rise) != 1 or len(fall) != 1:
                    raise ValueError(f"{path}: {name} {figure} is not a scalar constraint")
                arcs.setdefault(name, {})[figure] = {"rise": rise[0], "fall": fall[0]}
            elif kind == "rising_edge":
                tables = {}
                for edge in ("rise", "fall"):
                    table = timing.find(f"cell_{edge}")[0]
                    axis = numbers(table.attributes["index_1"][0])
                    values = numbers(table.attributes["values"][0])
                    if len(axis) != len(values):
                        raise ValueError(f"{path}: {name} cell_{edge} is not a load table")
                    tables[edge] = (axis, values)
                arcs.setdefault(name, {})["clock_to_out"] = tables
            elif kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                raise ValueError(f"{path}: {name} has a timing group of type {kind} that this check does not read")
    if not arcs:
        raise ValueError(f"{path}: no arc related to clk_core")
    return arcs


# ----------------------------------------------------------------------------
# Boundary figures from flat_timing.tcl
# ----------------------------------------------------------------------------

def boundary(path):
    """({tile: {pin: {figure: (rise, fall, load)}}}, header)"""
    figures = {}
    header = None
    ended = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                if fields[1] == "corner":
                    header = dict(zip(fields[1::2], fields[2::2]))
                elif fields[1] == "end":
                    ended = int(fields[3])
                continue
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            tile, pin, figure, rise, fall, load = fields
            if figure == "insertion_ref":
                figures.setdefault(tile, {})[pin] = {figure: (float(rise), float(fall), None)}
                continue
            if figure not in FIGURES + MARKS and not figure.startswith("drivers_"):
                raise ValueError(f"{path}:{number}: unknown figure {figure}")
            value = [None if field == "-" else float(field) for field in (rise, fall, load)]
            figures.setdefault(tile, {}).setdefault(pin, {})[figure] = tuple(value)
    if header is None:
        raise ValueError(f"{path}: no header line")
    if ended is None:
        raise ValueError(f"{path}: no end line, the run stopped while writing it")
    if ended != len(figures):
        raise ValueError(f"{path}: {len(figures)} tiles written of {ended}")
    return figures, header


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def liberty_value(arcs, pin, figure, edge, load, derates):
    arc = arcs[pin]
    if figure in ("setup", "hold"):
        return arc[figure][edge]
    axis, values = arc["clock_to_out"][edge]
    return interpolate(axis, values, load) * derates["late" if figure == "clock_to_out" else "early"]


def compare(arcs, sources, wire, derates, figures):
    """Rows (tile, pin, figure, edge, liberty, timed) and the pins left without a figure"""
    rows = []
    tiles = sorted({tile for table, _ in sources for tile in table})
    missing = []
    constant = []
    for tile in tiles:
        for pin in sorted(arcs):
            for figure in figures:
                kind = "clock_to_out" if figure.startswith("clock_to_out") else figure
                if kind not in arcs[pin]:
                    continue
                found = None
                tied = False
                for table, _ in sources:
                    entry = table.get(tile, {}).get(pin, {})
                    tied = tied or "constant" in entry
                    if figure in entry:
                        found = entry[figure]
                        break
                if found is None:
                    (constant if tied else missing).append((tile, pin, figure))
                    continue
                for index, edge in enumerate(("rise", "fall")):
                    timed = found[index]
                    if timed is None:
                        continue
                    if figure == "setup":
                        timed -= wire[0]
                    elif figure == "hold":
                        timed += wire[1]
                    elif figure == "clock_to_out":
                        timed += wire[1]
                    else:
                        timed += wire[0]
                    load = found[2]
                    rows.append((tile, pin, figure, edge, liberty_value(arcs, pin, figure, edge, load, derates), timed))
    return rows, missing, constant


def sdc_derates(path):
    text = open(path).read()
    found = {}
    for side in ("early", "late"):
        match = re.search(rf"^\s*set_timing_derate\s+-{side}\s+([\d.]+)\s+-cell_delay\s*$", text, re.M)
        if match is None:
            raise ValueError(f"{path}: no block-wide -{side} -cell_delay derate")
        found[side] = float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lane", required=True, help="boundary.txt of the tile timed alone")
    parser.add_argument("--flat", nargs="*", default=[], help="boundary.txt of flat runs, one per mode")
    parser.add_argument("--sdc", required=True, help="the block's SDC, for its cell derates")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    parser.add_argument("--figures", nargs="+", choices=FIGURES, default=list(FIGURES),
                        help="figures to compare, all by default")
    parser.add_argument("--out", help="table of every compared arc")
    args = parser.parse_args()

    failures = []

    def verdict(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<34} {detail}")
        if not ok:
            failures.append(name)

    try:
        arcs = liberty_arcs(args.liberty)
        derates = sdc_derates(args.sdc)
        lane, lane_header = boundary(args.lane)
        flats = [boundary(path) for path in args.flat]
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  liberty comparison                 {error}")
        return 1

    # The tile alone gives the wire from its clock port to the first clock
    # buffer, which the flat figures at that buffer must add back.
    if lane_header.get("level") != "lane" or len(lane) != 1:
        print(f"FAIL  liberty comparison                 {args.lane} is not a run of the tile alone")
        return 1
    lane_tile = next(iter(lane))
    wire = lane[lane_tile]["clk_core"]["insertion_ref"][:2]
    corner = lane_header["corner"]
    print(f"      liberty {args.liberty}, corner {corner}, clock port wire {wire[0]:.2f}/{wire[1]:.2f} ps, "
          f"derates {derates['early']}/{derates['late']}")
    for _, header in flats:
        if header.get("corner") != corner or header.get("level") != "top":
            print(f"FAIL  liberty comparison                 flat run {header} is not of the top at {corner}")
            return 1

    table = []
    for name, sources in [("tile alone", [(lane, lane_header)])] + ([("flat", flats)] if flats else []):
        rows, missing, constant = compare(arcs, sources, wire, derates, args.figures)
        table += [(name,) + row for row in rows]
        for figure in args.figures:
            picked = [row for row in rows if row[2] == figure]
            if not picked:
                verdict(f"{name} {corner} {figure}", False, "no arc compared")
                continue
            worst = max(picked, key=lambda row: abs(row[4] - row[5]))
            over = [row for row in picked if abs(row[4] - row[5]) > args.tolerance]
            tile, pin, _, edge, liberty, timed = worst
            where = pin if name == "tile alone" else f"{tile}/{pin}"
            verdict(f"{name} {corner} {figure}", not over,
                    f"{len(picked)} arcs, worst {liberty - timed:+.1f} ps at {where} {edge} "
                    f"(Liberty {liberty:.1f}, timed {timed:.1f}), {len(over)} over {args.tolerance:.0f} ps")
        verdict(f"{name} {corner} coverage", not missing,
                f"{len(rows)} arcs compared, {len(constant)} on pins held constant in every mode, "
                f"{len(missing)} without a path" + (f", e.g. {missing[0][0]}/{missing[0][1]} {missing[0][2]}"
                                                    if missing else ""))

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("run tile pin figure edge liberty_ps timed_ps difference_ps\n")
            for run, tile, pin, figure, edge, liberty, timed in table:
                handle.write(f"{run.replace(' ', '_')} {tile} {pin} {figure} {edge} {liberty:.2f} {timed:.2f} "
                             f"{liberty - timed:+.2f}\n")

    print(f"{'FAIL' if failures else 'PASS'}  liberty comparison {corner}: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
