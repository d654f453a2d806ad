# ============================================================================
# add_marker.py  Append a router marker between two nets
# ============================================================================

import sys

# Deliberate test damage: a metal spacing marker between the ECO's DEC_EN net
# and a neighbour, as the router's check would write it.
MARKER = """violation type: Metal Spacing
	srcs: net:regfile.decision_enable net:_02715_
	bbox = (366.9840, 81.5400) - (367.0020, 81.6200) on Layer M2
"""

with open(sys.argv[1], "a") as report:
    report.write(MARKER)
