# ============================================================================
# abstract_pins.py  Outline and pin shapes of a LEF abstract
# ============================================================================

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Writes the outline and every pin shape of one LEF macro.")
parser.add_argument("lef", type=pathlib.Path)
parser.add_argument("--macro", required=True)
parser.add_argument("--output", type=pathlib.Path, required=True)
arguments = parser.parse_args()

text = arguments.lef.read_text()
found = re.search(rf"^MACRO {re.escape(arguments.macro)}\s*$(.*?)^END {re.escape(arguments.macro)}\s*$",
                  text, re.M | re.S)
if not found:
    sys.exit(f"abstract_pins: no macro {arguments.macro} in {arguments.lef}")
body = found.group(1)

size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
if not size:
    sys.exit(f"abstract_pins: macro {arguments.macro} has no SIZE")

# Pins
lines = []
for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
    name, content = pin.groups()
    direction = re.search(r"DIRECTION\s+(\S+)\s*;", content)
    use = re.search(r"USE\s+(\S+)\s*;", content)
    layer = None
    shapes = 0
    for statement in re.finditer(r"(LAYER|RECT)\s+([^;]*);", content):
        keyword, value = statement.groups()
        if keyword == "LAYER":
            layer = value.split()[0]
            continue
        corners = [float(number) for number in value.split()]
        if layer is None or len(corners) != 4:
            sys.exit(f"abstract_pins: pin {name} has a shape without a layer or four numbers")
        lines.append(f"{name} {direction.group(1) if direction else '-'} {use.group(1) if use else '-'} {layer} "
                     + " ".join(f"{corner:.3f}" for corner in corners))
        shapes += 1
    if shapes == 0:
        sys.exit(f"abstract_pins: pin {name} has no shape")

if not lines:
    sys.exit(f"abstract_pins: macro {arguments.macro} has no pin")

# Table
with arguments.output.open("w") as table:
    table.write(f"# {arguments.macro} outline and pin shapes from its LEF, written by flow/views/abstract_pins.py\n")
    table.write(f"size {float(size.group(1)):.3f} {float(size.group(2)):.3f}\n")
    for line in sorted(lines):
        table.write(line + "\n")
print(f"abstract_pins: {arguments.macro} {len(lines)} pin shapes to {arguments.output}")
