#!/usr/bin/env python3
"""Acquisition survey"""

import sys

from gen_stimulus import group_words
from rdch_model import LoopConfig, Partition

# Stimulus seeds of the base case, groups 0 to 3
SEEDS = [12, 16, 10, 3]
VARIANTS = 16
FRAMES = 2000
STEP = 100


def main():
    locked = 0
    total = 0
    for group, seed in enumerate(SEEDS):
        words = group_words(seed, FRAMES + VARIANTS)

        # Start at each of the 16 start-up variants, so the phase differs
        for start in range(VARIANTS):
            partition = Partition(LoopConfig(loop=True, lms=True, gain=True))
            first = None
            for frame in range(0, FRAMES, STEP):
                partition.run(words[start + frame:start + frame + STEP])
                if partition.locked and first is None:
                    first = frame + STEP
            total += 1
            locked += partition.locked
            print(f"group {group} start {start:2d}: locked {int(partition.locked)}, first lock by frame {first}")
    print(f"{locked} of {total} starts locked after {FRAMES} frames")
    return 0


if __name__ == "__main__":
    sys.exit(main())
