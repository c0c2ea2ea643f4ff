#!/usr/bin/env python3
# Copy of the RTL without the reset of the write response valid

import argparse
import glob
import os
import shutil
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
RESET_BLOCK = """            state <= STATE_IDLE;
            core_for_write <= 1'b0;
            bvalid <= 1'b0;
"""


def main():
    parser = argparse.ArgumentParser(description="Write the RTL with bvalid left out of its reset")
    parser.add_argument("output", help="folder for the RTL copy")
    arguments = parser.parse_args()

    # Copy every RTL file
    os.makedirs(arguments.output, exist_ok=True)
    for path in glob.glob(os.path.join(arguments.output, "*.v")):
        os.remove(path)
    for path in sorted(glob.glob(os.path.join(ROOT, "rtl", "*.v"))):
        shutil.copy(path, arguments.output)

    # Drop the one reset assignment of bvalid
    target = os.path.join(arguments.output, "rdch_axi_regs.v")
    with open(target) as handle:
        text = handle.read()
    if text.count(RESET_BLOCK) != 1:
        print(f"drop_bvalid_reset: the reset block of bvalid was not found once in {target}")
        return 1
    text = text.replace(RESET_BLOCK, RESET_BLOCK.replace("            bvalid <= 1'b0;\n", ""))
    with open(target, "w") as handle:
        handle.write(text)
    print(f"drop_bvalid_reset: {target} written without the reset of bvalid")
    return 0


if __name__ == "__main__":
    sys.exit(main())
