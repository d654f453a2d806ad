#!/usr/bin/env bash
# ============================================================================
# loop_latency.sh  Tracking loop latency at LANES = 16 and 12
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
design=${DESIGN_JSON:-$root/design.json}
build=${LATENCY_BUILD:-$root/build/loop_latency}
cd "$root"
mkdir -p "$build"

# ============================================================================
# Budget from the specification's tracking loop table
# ============================================================================

read -r budget_16 budget_12 < <(awk '$1 == "total" && NF == 3 { print $2, $3 }' doc/specification.rst)
if [[ -z ${budget_16:-} || -z ${budget_12:-} ]]; then
    echo "loop_latency: no total row in the specification's loop budget table" >&2
    exit 1
fi
declare -A budget=([16]=$budget_16 [12]=$budget_12)
limit=32

mapfile -t files < <(python3 -c '
import glob, json, sys
files = json.load(open(sys.argv[1]))["files"]
files += [m for m in sorted(glob.glob("tb/models/*.sv")) if m not in files]
print("\n".join(files))' "$design")

# ============================================================================
# Build and run at each lane count
# ============================================================================

failed=0
for lanes in 16 12; do
    obj="$build/lanes_$lanes"
    verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps "-GLANES=$lanes" \
        --top-module loop_latency_tb -Mdir "$obj" -o loop_latency_tb \
        "${files[@]}" tb/loop_latency_tb.sv > "$obj.build.log" 2>&1 || {
        echo "loop_latency: build at LANES = $lanes failed, see $obj.build.log" >&2
        failed=1
        continue
    }
    timeout 120 "$obj/loop_latency_tb" > "$obj.log" 2>&1 || true
    grep -E "^loop latency|^ERROR" "$obj.log" || true
    measured=$(awk '/^FIGURE loop_latency_cycles/ { print $3 }' "$obj.log")
    if ! grep -q "^LATENCY PASS" "$obj.log" || [[ -z $measured ]]; then
        echo "LANES = $lanes: measurement failed, see $obj.log"
        failed=1
    elif (( measured > limit )); then
        echo "LANES = $lanes: $measured cycles, over the limit of $limit"
        failed=1
    elif (( measured != budget[$lanes] )); then
        echo "LANES = $lanes: $measured cycles, the budget table gives ${budget[$lanes]}"
        failed=1
    else
        echo "LANES = $lanes: $measured cycles, as budgeted, limit $limit"
    fi
done
exit $failed
