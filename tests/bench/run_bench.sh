#!/usr/bin/env bash
# ============================================================================
# run_bench.sh  Build the top-level testbench and run each of its runs
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
design=${DESIGN_JSON:-$root/design.json}
build=${BENCH_BUILD:-$root/build/bench}
pattern=${1:-}
cd "$root"

if [[ ! -f $design ]]; then
    echo "run_bench: $design not found" >&2
    exit 1
fi
mkdir -p "$build/logs"

# ============================================================================
# Files and runs
# ============================================================================

python3 - "$design" "$build" <<'EOF'
import glob
import json
import sys

design = json.load(open(sys.argv[1]))
build = sys.argv[2]
bench = design["bench"]
files = list(design["files"])
for model in sorted(glob.glob("tb/models/*.sv")):
    if model not in files and model not in bench["files"]:
        files.append(model)
files += [name for name in bench["files"] if name not in files]
open(f"{build}/top", "w").write(bench["top"] + "\n")
open(f"{build}/files", "w").write("\n".join(files) + "\n")
open(f"{build}/runs", "w").write("\n".join(bench["plusargs"]) + "\n")
open(f"{build}/period", "w").write(str(design["clocks"][0]["period_ns"]) + "\n")
EOF

top=$(cat "$build/top")
period=$(cat "$build/period")
mapfile -t files < "$build/files"
mapfile -t runs < "$build/runs"

# ============================================================================
# Build
# ============================================================================

verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps \
    --top-module "$top" -Mdir "$build/obj" -o "$top" \
    "${files[@]}" > "$build/logs/build.log" 2>&1 || {
    grep -E "%Error" "$build/logs/build.log" | head -20
    echo "run_bench: build failed, see $build/logs/build.log" >&2
    exit 1
}

# ============================================================================
# Runs
# ============================================================================

failed=0
total=0
printf "%-44s %8s  %s\n" "run" "seconds" "result"
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    if [[ -n $pattern && $name != *$pattern* ]]; then
        continue
    fi
    log="$build/logs/${name//[^A-Za-z0-9_=,.-]/_}.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 120 "$build/obj/$top" $plusargs "+period_ns=$period" > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- ' "$log" | tail -1)
    if [[ $last == "BENCH PASS" ]] && ! grep -qE "BENCH FAIL|%Error|%Fatal|Assertion failed" "$log"; then
        result="PASS"
    else
        result="FAIL ($(grep -m1 -E 'MISMATCH|%Error|BENCH FAIL' "$log" || echo "no verdict"))"
        failed=1
    fi
    printf "%-44s %8.2f  %s\n" "$name" "$seconds" "$result"
    grep "^FIGURE" "$log" | sed 's/^/    /' || true
done
printf "%-44s %8.2f\n" "total" "$total"

if (( $(echo "$total > 40" | bc) )); then
    echo "run_bench: the runs take more than 40 s together" >&2
    failed=1
fi
exit $failed
