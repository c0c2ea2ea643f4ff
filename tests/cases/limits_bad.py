#!/usr/bin/env python3
"""Bad limits case"""

# Writes a copy of the base and limits cases into FOLDER with symbol 300 of
# track 1 of group 2 flipped in every variant of limits. The workload run must
# then fail on lane 17:
#   python3 tests/cases/limits_bad.py /tmp/limits_bad
#   BENCH +test=workload +case_root=/tmp/limits_bad

import os
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
VARIANTS = 16
SYMBOLS = 2048
TRACK = 1
INDEX = 300


def main():
    if len(sys.argv) != 2:
        print("usage: limits_bad.py FOLDER")
        return 2
    folder = sys.argv[1]

    # Copy the two cases that the workload reads
    for name in ("base", "limits"):
        target = os.path.join(folder, name)
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(os.path.join(HERE, name), target)

    # Flip the low bit of one symbol in every variant
    path = os.path.join(folder, "limits", "sym_g2.hex")
    with open(path) as handle:
        lines = handle.read().split("\n")
    for variant in range(VARIANTS):
        line = (variant * 8 + TRACK) * SYMBOLS + INDEX
        lines[line] = f"{int(lines[line], 16) ^ 1:02X}"
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {folder} with symbol {INDEX} of track {TRACK} of group 2 flipped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
