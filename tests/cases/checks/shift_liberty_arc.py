# ============================================================================
# shift_liberty_arc.py  Shift one clock-to-output arc of a tile Liberty
# ============================================================================

import re
import sys

# Deliberate test damage: the cell_rise table of one output pin grows by
# 20 ps at every load, in place.
PIN = "sum_out[5]"
SHIFT_PS = 20.0

path = sys.argv[1]
text = open(path).read()
start = text.index(f'pin("{PIN}")')
table = re.compile(r'(cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)(")')
match = table.search(text, start)
values = ",".join(f"{float(value) + SHIFT_PS:.5f}" for value in match.group(2).split(","))
text = text[:match.start(2)] + values + text[match.end(2):]
open(path, "w").write(text)
print(f"shift_liberty_arc: {PIN} cell_rise +{SHIFT_PS} ps in {path}")
