# ============================================================================
# stamp.py  Content stamp of a stage's inputs
# ============================================================================

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--setting", action="append", default=[])
    args = parser.parse_args()

    digest = hashlib.sha256()
    for setting in args.setting:
        digest.update(b"setting\0" + setting.encode() + b"\0")
    for path in args.files:
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        digest.update(b"file\0" + path.encode() + b"\0")
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
    line = digest.hexdigest() + "\n"

    # The stamp is rewritten only when the inputs change, so that make
    # reruns a stage for a change of content and not of date.
    if os.path.exists(args.stamp) and open(args.stamp).read() == line:
        return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as stamp:
        stamp.write(line)


if __name__ == "__main__":
    main()
