# ============================================================================
# compare_markers.py  Router DRC markers before and after the ECO
# ============================================================================

import argparse
import re
import sys

MARKER = re.compile(r"^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)$", re.MULTILINE)
ENTRY = re.compile(r"^violation type:", re.MULTILINE)


def read_markers(path):
    text = open(path).read()
    markers = [(kind, " ".join(sorted(sources.split())), box) for kind, sources, box in MARKER.findall(text)]

    # Every entry must parse, or a marker could pass unseen.
    entries = len(ENTRY.findall(text))
    if entries != len(markers):
        sys.exit(f"FAIL  {path}: {entries} markers, of which {len(markers)} could be read")
    return markers


def between_objects(marker):
    sources = marker[1].split()
    return len(sources) > 1 or any(not source.startswith("net:") for source in sources)


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="whole-die check of the start database")
parser.add_argument("--eco", required=True, help="whole-die check of the ECO database")
parser.add_argument("--out", required=True, help="summary")
parser.add_argument("--escalate", help="file to which the nets of new markers between two objects are added")
args = parser.parse_args()

start = read_markers(args.start)
eco = read_markers(args.eco)
new = sorted(set(eco) - set(start))
gone = sorted(set(start) - set(eco))
new_pairs = [marker for marker in new if between_objects(marker)]
new_single = [marker for marker in new if not between_objects(marker)]

lines = [
    f"markers: {len(start)} in the start database, {len(eco)} in the ECO database",
    f"new between two objects: {len(new_pairs)}",
    f"new on one net: {len(new_single)}",
    f"removed: {len(gone)}",
]
for title, markers in (("new between two objects", new_pairs), ("new on one net", new_single), ("removed", gone)):
    lines += [f"  {title}: {kind}, {sources}, {box}" for kind, sources, box in markers]
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))

# A new marker on one net alone is listed. One between two objects is a
# fault of the ECO's route.
if new_pairs:
    if args.escalate:
        nets = sorted({source[4:] for marker in new_pairs for source in marker[1].split() if source.startswith("net:")})
        with open(args.escalate, "a") as out:
            out.write(" ".join("{" + net + "}" for net in nets) + "\n")
    print(f"FAIL  new router markers between two objects: {len(new_pairs)}")
    sys.exit(1)
print("PASS  no new router marker between two objects")
