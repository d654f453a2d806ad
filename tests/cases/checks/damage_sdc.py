# ============================================================================
# damage_sdc.py  Append a late clock or a wide hold margin to an SDC
# ============================================================================

import argparse

# Deliberate test damage: the appended command overrides the clock's own
# setting for every check that reads this SDC.
parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("--latency", type=float, help="source latency of clk_core in ps")
parser.add_argument("--hold-uncertainty", type=float, help="hold uncertainty of clk_core in ps")
args = parser.parse_args()

lines = []
if args.latency is not None:
    lines.append(f"set_clock_latency -source {args.latency:g} [get_clocks clk_core]")
if args.hold_uncertainty is not None:
    lines.append(f"set_clock_uncertainty -hold {args.hold_uncertainty:g} [get_clocks clk_core]")
if not lines:
    parser.error("give --latency or --hold-uncertainty")
with open(args.sdc, "a") as handle:
    handle.write("\n" + "\n".join(lines) + "\n")
print(f"damage_sdc: {'; '.join(lines)} appended to {args.sdc}")
