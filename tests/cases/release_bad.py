#!/usr/bin/env python3
"""Bad release case"""

# Writes a copy of the release case into FOLDER with the restart variants of
# every group moved one word later, so variant k holds what variant k + 1
# holds in the release case. The release run must then fail on segment 1,
# whose lanes follow a variant one below the one that the reset rules give:
#   python3 tests/cases/release_bad.py /tmp/release_bad
#   BENCH +test=release +case_root=/tmp/release_bad

import os
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
GROUPS = 4
VARIANTS = 16
TRACKS = 8
SYMBOLS = 2048


def main():
    if len(sys.argv) != 2:
        print("usage: release_bad.py FOLDER")
        return 2
    folder = sys.argv[1]

    # Copy the case
    target = os.path.join(folder, "release")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(os.path.join(HERE, "release"), target)

    # Move every restart variant down by one, repeating the last
    for group in range(GROUPS):
        for prefix, block in ((f"symR_g{group}.hex", TRACKS * SYMBOLS), (f"countR_g{group}.hex", TRACKS)):
            path = os.path.join(target, prefix)
            with open(path) as handle:
                lines = handle.read().split("\n")
            body = lines[:VARIANTS * block]
            moved = body[block:] + body[-block:]
            with open(path, "w") as handle:
                handle.write("\n".join(moved + lines[VARIANTS * block:]))
    print(f"wrote {target} with the restart variants moved one word later")
    return 0


if __name__ == "__main__":
    sys.exit(main())
