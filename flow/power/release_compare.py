#!/usr/bin/env python3
# ============================================================================
# release_compare.py  Tables of two releases side by side
# ============================================================================

import argparse
import json
import os
import re
import sys

LEVELS = ["svr_lane", "moosomin_svr"]
TILE, BLOCK = LEVELS
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
DASH = "\u2014"

SLVT_LINE = re.compile(r"^(PASS|FAIL)\s+(\S+)\s+(\d+) SLVT of (\d+) cells, ([\d.]+)%")


class BadInput(Exception):
    pass


class Figure:
    def __init__(self, value, path, key):
        self.value = value
        self.path = path
        self.key = key


# ----------------------------------------------------------------------------
# One release's files
# ----------------------------------------------------------------------------

class Release:
    def __init__(self, name, build, classes):
        self.name = name
        self.build = build
        self.classes_folder = classes
        self.cache = {}

    def load(self, path, reader):
        if path not in self.cache:
            try:
                with open(path) as handle:
                    self.cache[path] = reader(handle)
            except OSError as error:
                self.cache[path] = BadInput(f"cannot read {path} ({error.strerror})")
            except (ValueError, KeyError, IndexError) as error:
                self.cache[path] = BadInput(f"cannot parse {path} ({error})")
        if isinstance(self.cache[path], BadInput):
            raise self.cache[path]
        return self.cache[path]

    # Sign-off report
    def report(self, level, name, scale=1.0):
        path = os.path.join(self.build, "signoff", level, "report.json")
        figures = self.load(path, lambda handle: json.load(handle)["figures"])
        if name not in figures:
            raise BadInput(f"{path}: no figure {name}")
        return Figure(figures[name] * scale, path, name)

    # Classes of the power run
    def classes(self, level, key):
        path = os.path.join(self.classes_folder, f"{level}.json")
        table = self.load(path, json.load)
        for name in ("total_mw", key):
            if name not in table:
                raise BadInput(f"{path}: no \"{name}\", so write it again with make -f flow/power/power.mk "
                               "power-classes")
        self.check_total(level, path, table["total_mw"])
        return path, table[key]

    # Classes taken from another run than the report would mix two layouts, so
    # their total must be the report's power_mw.
    def check_total(self, level, path, total):
        reported = self.report(level, "power_mw")
        if abs(total - reported.value) > 1e-6 * max(1.0, abs(reported.value)):
            raise BadInput(f"{path}: total_mw {total:.6f} is not power_mw {reported.value:.6f} of {reported.path}, "
                          "so the classes come from another run")

    def power_class(self, level, kind, field):
        path, rows = self.classes(level, "classes")
        for row in rows:
            if row["class"] == kind:
                return Figure(row[field], path, f"classes[{kind}].{field}")
        raise BadInput(f"{path}: no class {kind}")

    def cells(self, level):
        path, rows = self.classes(level, "classes")
        kinds = [row["class"] for row in rows if row["class"] not in ("macro", "physical")]
        total = sum(row["cells"] for row in rows if row["class"] in kinds)
        return Figure(total, path, "classes[" + ",".join(kinds) + "].cells")

    def macros(self, level, own_run, field):
        path, rows = self.classes(level, "macros")
        rows = [row for row in rows if row["own_run"] == own_run]
        if not rows:
            raise BadInput(f"{path}: no macro row with own_run {str(own_run).lower()}")
        masters = ",".join(row["master"] for row in rows)
        return Figure(sum(row[field] for row in rows), path, f"macros[{masters}].{field}")

    def counted(self, level):
        path, rows = self.classes(level, "configured")
        if not rows:
            raise BadInput(f"{path}: no counted macro power")
        masters = ",".join(row["master"] for row in rows)
        return Figure(sum(row["total_mw"] for row in rows), path, f"configured[{masters}].total_mw")

    def class_total(self, level):
        path, total = self.classes(level, "total_mw")
        return Figure(total, path, "total_mw")

    # Project checks
    def clock_report(self, corner):
        path = os.path.join(self.build, "checks", "clocks", f"{corner.lower()}_func", "clocks.txt")

        def read(handle):
            rows = {}
            for line in handle:
                fields = line.split()
                if not fields or fields[0] in ("#", "owner"):
                    continue
                owner, clock, _, pin_insertion, skew, block_insertion = fields
                rows[(owner, clock)] = {"pin_insertion": pin_insertion, "skew": float(skew),
                                        "block_insertion": float(block_insertion)}
            return rows

        return path, self.load(path, read)

    def in_place(self, level, clock, figure, corner):
        path, rows = self.clock_report(corner)
        if level == BLOCK:
            column = "block_insertion" if figure == "insertion" else "skew"
            if ("block", clock) not in rows:
                raise BadInput(f"{path}: no block row for {clock}")
            return Figure(rows[("block", clock)][column], path, f"block {clock} {column}")

        # A tile's insertion counts from its own clock pin
        column = "pin_insertion" if figure == "insertion" else "skew"
        tiles = [(float(row[column]), owner) for (owner, name), row in rows.items()
                 if name == clock and owner != "block"]
        if not tiles:
            raise BadInput(f"{path}: no tile row for {clock}")
        value, owner = max(tiles)
        return Figure(value, path, f"{clock} {column}, largest of {len(tiles)} tiles ({owner})")

    def flat(self, corner, mode, check):
        path = os.path.join(self.build, "checks", "flat", f"{corner.lower()}_{mode}", "summary.txt")

        def read(handle):
            rows = {}
            for line in handle:
                fields = line.split()
                if len(fields) >= 3 and fields[1] == "wns_ps":
                    rows[fields[0]] = float(fields[2])
            return rows

        rows = self.load(path, read)
        if check not in rows:
            raise BadInput(f"{path}: no {check} wns_ps")
        return Figure(rows[check], path, f"{check} wns_ps")

    def slvt(self, level):
        path = os.path.join(self.build, "signoff-steps", "so-checks.log")

        def read(handle):
            found = {}
            for number, line in enumerate(handle, 1):
                match = SLVT_LINE.match(line)
                if match:
                    found[match.group(2)] = (100.0 * int(match.group(3)) / int(match.group(4)), number)
            return found

        found = self.load(path, read)
        if level not in found:
            raise BadInput(f"{path}: no SLVT share line for {level}")
        share, number = found[level]
        return Figure(share, path, f"line {number}, SLVT share of {level}")


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Format of a value, and whether its change is also given in percent
FORMATS = {
    "mW": (3, True),
    "count": (0, True),
    "ps": (1, False),
    "pct": (1, False),
    "pct2": (2, False),
    "um2": (1, True),
    "um": (0, True),
}

CLASS_LABELS = [
    ("combinational", "combinational logic"),
    ("register", "registers"),
    ("clock_tree", "clock-tree buffers and inverters"),
    ("clock_gate", "clock gates (ICG)"),
    ("repair", "repair buffers"),
    ("hold", "hold buffers"),
]

NO_MACRO = "The tile contains no macro, so the tile level has no figure."
NO_CLK_REG = "The tile has no clk_reg domain."
FLAT_ONLY = "Flat timing is run on the whole block, so the tile has no figure of its own."


class Row:
    def __init__(self, label, unit, read, corner="", absent=None):
        self.label = label
        self.unit = unit
        self.read = read
        self.corner = corner
        self.absent = absent or {}


def power_rows():
    rows = []
    for kind, label in CLASS_LABELS:
        rows.append(Row(label, "mW", lambda release, level, kind=kind:
                        release.power_class(level, kind, "total_mw")))
    macros = {TILE: NO_MACRO}
    rows.append(Row("tiles, each at its own run", "mW",
                    lambda release, level: release.macros(level, True, "total_mw"), absent=macros))
    rows.append(Row("SRAMs, Liberty", "mW", lambda release, level: release.macros(level, False, "total_mw"),
                    absent=macros))
    rows.append(Row("SRAMs, counted", "mW", lambda release, level: release.counted(level), absent=macros))
    rows.append(Row("total", "mW", lambda release, level: release.class_total(level)))
    return rows


def count_rows():
    rows = [Row("cells, fill and taps aside", "count", lambda release, level: release.cells(level))]
    labels = dict(CLASS_LABELS)
    for kind in ("register", "clock_gate", "clock_tree", "repair", "hold"):
        rows.append(Row(labels[kind], "count", lambda release, level, kind=kind:
                        release.power_class(level, kind, "cells")))
    macros = {TILE: NO_MACRO}
    rows.append(Row("tiles", "count", lambda release, level: release.macros(level, True, "cells"), absent=macros))
    rows.append(Row("SRAMs", "count", lambda release, level: release.macros(level, False, "cells"), absent=macros))
    return rows


def clock_rows():
    rows = []
    for figure in ("mean arrival", "insertion", "skew"):
        for clock in ("clk_core", "clk_reg"):
            absent = {TILE: NO_CLK_REG} if clock == "clk_reg" else {}
            for corner in CORNERS:
                if figure == "mean arrival":
                    label = f"{clock} mean arrival, sign-off"
                    read = (lambda release, level, clock=clock, corner=corner:
                            release.report(level, f"clock_arrival_{clock}_func_{corner}_ns", 1e3))
                else:
                    label = f"{clock} {figure}, in place"
                    read = (lambda release, level, figure=figure, clock=clock, corner=corner:
                            release.in_place(level, clock, figure, corner))
                rows.append(Row(label, "ps", read, corner, absent))
    rows.append(Row("skew, sign-off, all modes", "ps",
                    lambda release, level: release.report(level, "clock_skew_ns", 1e3), "worst"))
    return rows


def slack_rows():
    rows = []
    for check in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                figure = f"{check}_slack_{mode}_{corner}_ns"
                rows.append(Row(f"{check}, sign-off", "ps", lambda release, level, figure=figure:
                                release.report(level, figure, 1e3), f"{mode} {corner}"))
    for check in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                rows.append(Row(f"{check}, flat", "ps", lambda release, level, check=check, mode=mode, corner=corner:
                                release.flat(corner, mode, check), f"{mode} {corner}", {TILE: FLAT_ONLY}))
    return rows


def layout_rows():
    return [
        Row("SLVT share (%)", "pct", lambda release, level: release.slvt(level)),
        Row("cell area (um2)", "um2", lambda release, level: release.report(level, "cell_area_um2")),
        Row("wire length (um)", "um", lambda release, level: release.report(level, "wire_length_um")),
        Row("static IR drop, worst rail (%)", "pct2",
            lambda release, level: release.report(level, "ir_drop_pct")),
        Row("router violations", "count", lambda release, level: release.report(level, "router_violations")),
        Row("DRC violations", "count", lambda release, level: release.report(level, "drc_violations")),
        Row("DRC markers in stock rules, not judged", "count",
            lambda release, level: release.report(level, "drc_stock_markers")),
    ]


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def number(value, unit):
    digits, _ = FORMATS[unit]
    return f"{value:,.{digits}f}"


def change(before, after, unit):
    digits, percent = FORMATS[unit]
    delta = after - before
    if round(delta, digits) == 0:
        text = f"{0:.{digits}f}"
    else:
        text = f"{delta:+,.{digits}f}"
    if percent and before:
        text += f" ({100.0 * delta / before:+.1f}%)" if round(delta, digits) else " (0.0%)"
    return text


def simple_table(header, rows, numeric_from):
    widths = [max(len(line[index]) for line in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) if index < numeric_from else cell.rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(header), rule] + [line(cells) for cells in rows] + [rule]


def build_table(tag, sentence, rows, releases, errors, record):
    before, after = releases
    with_corner = any(row.corner for row in rows)
    notes = {}
    body = []
    for row in rows:
        cells = [row.label] + ([row.corner or DASH] if with_corner else [])
        for level in LEVELS:
            if level in row.absent:
                label = notes.setdefault(row.absent[level], f"{tag}-{len(notes) + 1}")
                cells += [f"{DASH} [#{label}]_", DASH, DASH]
                continue
            figures = []
            for release in releases:
                try:
                    figures.append(row.read(release, level))
                except BadInput as error:
                    errors.setdefault(str(error))
            if len(figures) < 2:
                cells += ["?", "?", "?"]
                continue
            cells += [number(figures[0].value, row.unit), number(figures[1].value, row.unit),
                      change(figures[0].value, figures[1].value, row.unit)]
            for release, figure in zip(releases, figures):
                record.append([tag, row.label, row.corner or DASH, level, release.name,
                               number(figure.value, row.unit), figure.path, figure.key])
        body.append(cells)
    header = ["Figure"] + (["Corner"] if with_corner else [])
    for level in LEVELS:
        header += [f"{level} {before.name}", f"{level} {after.name}", "Change"]
    lines = [sentence, ""] + simple_table(header, body, 2 if with_corner else 1)
    if notes:
        lines.append("")
        lines += [f".. [#{label}] {note}" for note, label in notes.items()]
    return lines


def fragment(releases, errors, record):
    before, after = releases
    pair = f"release {before.name} and release {after.name}"
    tables = [
        ("compare-power", f"The power of each cell class at TT in functional mode with the sustained workload's "
                          f"activity is given below in mW for {pair}, from the sign-off command's power run.",
         power_rows()),
        ("compare-cells", f"The cell counts of each level are given below for {pair}, with the tiles and SRAMs "
                          "of the block counted as macros.",
         count_rows()),
        ("compare-clocks", f"The clock arrival, insertion delay and skew in functional mode are given below in ps "
                           f"for {pair}, where the in-place tile figures are those of the worst tile from its own "
                           "clock pin.",
         clock_rows()),
        ("compare-slack", f"The worst setup and hold slack of each mode and corner is given below in ps for {pair}, "
                          "from the sign-off runs and from flat timing across the hierarchy.",
         slack_rows()),
        ("compare-layout", f"The SLVT share, area, wiring, IR drop and DRC figures are given below for {pair}.",
         layout_rows()),
    ]
    lines = []
    for tag, sentence, rows in tables:
        lines += build_table(tag, sentence, rows, releases, errors, record) + [""]
    return "\n".join(lines)


def sources_text(record):
    header = ["table", "figure", "corner", "level", "release", "value", "file", "key"]
    widths = [max(len(str(line[index])) for line in [header] + record) for index in range(len(header))]
    return "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
                     for line in [header] + record) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Tables of two releases side by side")
    parser.add_argument("--before", required=True, help="build folder of the earlier release's make signoff")
    parser.add_argument("--after", required=True, help="build folder of the later release's make signoff")
    parser.add_argument("--before-classes", required=True, help="folder of the earlier release's class JSON files")
    parser.add_argument("--after-classes", required=True, help="folder of the later release's class JSON files")
    parser.add_argument("--names", nargs=2, default=["1.1", "1.2"], metavar=("BEFORE", "AFTER"),
                        help="release names in the tables")
    parser.add_argument("--out", help="write the tables here instead of printing them")
    parser.add_argument("--sources", help="write the file and key of every figure here ('-' prints them)")
    arguments = parser.parse_args()

    releases = [Release(arguments.names[0], arguments.before, arguments.before_classes),
                Release(arguments.names[1], arguments.after, arguments.after_classes)]
    errors = {}
    record = []
    text = fragment(releases, errors, record)

    # Tables of an earlier run are removed, so that they are not read as this one's
    if errors:
        for path in (arguments.out, arguments.sources):
            if path and path != "-" and os.path.exists(path):
                os.remove(path)
        print("release_compare: no tables written, since these inputs are missing or do not agree:",
              file=sys.stderr)
        for error in errors:
            print(f"  {error}", file=sys.stderr)
        sys.exit(1)

    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    if arguments.sources == "-":
        sys.stdout.write(sources_text(record))
    elif arguments.sources:
        with open(arguments.sources, "w") as handle:
            handle.write(sources_text(record))


if __name__ == "__main__":
    main()
