#!/usr/bin/env python3
"""Long closed-loop run"""

import argparse
import sys
import time

from gen_stimulus import group_words
from rdch_model import MAIN_GAIN, LoopConfig, Partition, TRACKS, main_tap

# Bounds for this stimulus, whose gain settles near 1.0
TAP_LIMIT = 8192
GAIN_LOW = 2048
GAIN_HIGH = 8192
OFFSET_LIMIT = 16384
SKEW_LIMIT = 1 << 18
FREQ_LIMIT = 1 << 16
LOCK_LIMIT = 500

EPILOG = """\
The run exits with status 1 when a bound is broken, the group does not lock
within the lock limit or loses lock later. To see a failure on a bad input,
give it --free-taps, which lets the main tap and its two neighbours adapt,
--floor-lms, which floors the LMS update instead of rounding it,
--adapt-neighbours, which lets the pair beside the main tap share one update,
or an absurd step such as --lms-shift 2. None of these is part of the design.
"""


def arguments():
    parser = argparse.ArgumentParser(description="Long closed-loop run of one group",
                                     epilog=EPILOG)
    parser.add_argument("--frames", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=12)
    parser.add_argument("--chunk", type=int, default=1000)
    parser.add_argument("--free-taps", action="store_true")
    parser.add_argument("--floor-lms", action="store_true")
    parser.add_argument("--adapt-neighbours", action="store_true")
    defaults = LoopConfig()
    for name in ("kp", "ki", "ks", "kr", "ko", "lms_shift", "agc_shift", "target"):
        parser.add_argument("--" + name.replace("_", "-"), type=int,
                            default=getattr(defaults, name))
    return parser.parse_args()


def main():
    options = arguments()
    config = LoopConfig(loop=True, lms=True, gain=True, free_taps=options.free_taps,
                        round_lms=not options.floor_lms,
                        hold_neighbours=not options.adapt_neighbours, kp=options.kp, ki=options.ki,
                        ks=options.ks, kr=options.kr, ko=options.ko,
                        lms_shift=options.lms_shift, agc_shift=options.agc_shift,
                        target=options.target)
    main = main_tap(config.eq_taps)
    flags = [name for name in ("free_taps", "round_lms", "hold_neighbours")
             if getattr(config, name)]
    print(f"long run: {options.frames} frames, seed {options.seed}, "
          f"kp {config.kp} ki {config.ki} ks {config.ks} kr {config.kr} ko {config.ko} "
          f"lms_shift {config.lms_shift} agc_shift {config.agc_shift} "
          f"target {config.target} {' '.join(flags)}")

    started = time.time()
    words = group_words(options.seed, options.frames)
    print(f"stimulus ready in {time.time() - started:.1f} s", flush=True)

    partition = Partition(config)
    broken = []

    # Lock from reset, checked every frame
    frame = 0
    lock_frame = None
    streams = [[] for _ in range(TRACKS)]
    while frame < min(options.frames, 4 * LOCK_LIMIT) and lock_frame is None:
        partition.step_frame(words[frame], streams)
        frame += 1
        if partition.locked:
            lock_frame = frame
    print(f"lock after {lock_frame} frames" if lock_frame else "no lock", flush=True)
    if lock_frame is None or lock_frame > LOCK_LIMIT:
        broken.append(f"lock time above {LOCK_LIMIT} frames")

    # Track the extremes after lock
    peak = {"tap": 0, "gain_low": 1 << 16, "gain_high": 0, "offset": 0,
            "skew": 0, "freq": 0, "skew_rate": 0}
    lost = []
    chunks = 0
    while frame < options.frames:
        chunk = words[frame:frame + options.chunk]
        partition.run(chunk)
        frame += len(chunk)
        chunks += 1
        if not partition.locked:
            lost.append(frame)

        for track in range(TRACKS):
            taps = partition.coefficients[track]
            held = taps[main] == MAIN_GAIN and taps[main - 1] == taps[main + 1]
            if not held and not config.free_taps:
                broken.append(f"track {track}: main tap or neighbour difference moved")
            others = [abs(value) for i, value in enumerate(taps) if i != main]
            others.append(abs(taps[main] - MAIN_GAIN))
            peak["tap"] = max(peak["tap"], max(others))
            peak["gain_low"] = min(peak["gain_low"], partition.gain[track])
            peak["gain_high"] = max(peak["gain_high"], partition.gain[track])
            peak["offset"] = max(peak["offset"], abs(partition.offset[track]))
        peak["skew"] = max(peak["skew"], abs(partition.skew))
        peak["freq"] = max(peak["freq"], abs(partition.freq))
        peak["skew_rate"] = max(peak["skew_rate"], abs(partition.skew_rate))

        if chunks % 20 == 0 or frame >= options.frames:
            print(f"frame {frame:7d}: lock {int(partition.locked)}, largest tap {peak['tap']}, "
                  f"G {peak['gain_low']} to {peak['gain_high']}, O {peak['offset']}, "
                  f"S {peak['skew']}, F {peak['freq']}, R {peak['skew_rate']}", flush=True)

    # Compare with the bounds
    print("maxima after lock:")
    print(f"  |W[i] - W0[i]|   {peak['tap']:8d}  (bound {TAP_LIMIT})")
    print(f"  G                {peak['gain_low']:8d} to {peak['gain_high']}  "
          f"(bound {GAIN_LOW} to {GAIN_HIGH})")
    print(f"  |O|              {peak['offset']:8d}  (bound {OFFSET_LIMIT})")
    print(f"  |S|              {peak['skew']:8d}  (bound {SKEW_LIMIT})")
    print(f"  |F|              {peak['freq']:8d}  (bound {FREQ_LIMIT})")
    print(f"  |R|              {peak['skew_rate']:8d}")
    print(f"  lock lost at the end of {len(lost)} of {chunks} chunks")

    if peak["tap"] > TAP_LIMIT:
        broken.append("tap bound")
    if peak["gain_low"] < GAIN_LOW or peak["gain_high"] > GAIN_HIGH:
        broken.append("gain bound")
    if peak["offset"] > OFFSET_LIMIT:
        broken.append("track offset bound")
    if peak["skew"] > SKEW_LIMIT:
        broken.append("skew bound")
    if peak["freq"] > FREQ_LIMIT:
        broken.append("frequency bound")
    if lost:
        broken.append(f"lock lost, first at frame {lost[0]}")

    print(f"run time {time.time() - started:.0f} s")
    for item in dict.fromkeys(broken):
        print(f"FAIL: {item}")
    if broken:
        return 1
    print("PASS: taps, gain and phase bounded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
