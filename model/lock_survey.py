#!/usr/bin/env python3
"""Acquisition survey

Runs one partition from reset at each of 16 start phases of each stimulus
seed, with loop, LMS and gain control on, and reports whether the group is
locked after 2,000 frames and the frame of its first lock.

--release 1.0 runs the loop without the false-lock step, --release 1.1 with
it (HOP_WINDOWS in rdch_model.py). --seeds held-out runs the four seeds that
were never used to choose a setting of the step. --trace prints, for each
start that is not locked at the end of the 1.0 run, the trajectory at every
lock window: the head phase against the stimulus's symbol instants, the
frequency and skew integrators, the mean timing error and the misses that the
lock detector counts. --check compares the result with the release's bars
and exits 1 on a miss.
"""

import argparse
import sys

from gen_stimulus import group_parameters, group_words
from rdch_model import HOP_WINDOWS, LOCK_WINDOW, TRACKS, LoopConfig, Partition

# Stimulus seeds of the base case, groups 0 to 3; the step's count was chosen on these
SEEDS = [12, 16, 10, 3]
# Seeds never used to choose anything, first run with the step as it stands
HELD_OUT = [301, 302, 303, 304]
VARIANTS = 16
FRAMES = 2000
SYMBOL = 1 << 20
# A track is aligned when its event count over the last ALIGN_FRAMES frames
# stays within 0.6 of track 0's on average, so no track has slipped a symbol
ALIGN_FRAMES = 200


def run_start(words, hop_windows, trace=None, group=None):
    """First frame with the lock bit set, lock and alignment at the end, and false-lock steps"""
    partition = Partition(LoopConfig(loop=True, lms=True, gain=True, hop_windows=hop_windows))
    first = None
    windows = 0
    errors = []
    misses = 0
    counts = [0] * TRACKS
    spread = [0.0] * TRACKS
    for frame, word in enumerate(words[:FRAMES]):
        events = partition.window_events
        partition.trace = [] if trace is not None else None
        for track, stream in enumerate(partition.run([word])):
            counts[track] += len(stream)
        if frame >= FRAMES - ALIGN_FRAMES:
            for track in range(TRACKS):
                spread[track] += (counts[track] - counts[0]) / ALIGN_FRAMES
        if partition.locked and first is None:
            first = frame + 1
        if trace is not None:
            errors.extend(item["e"] for item in partition.trace)
            misses += sum(4 * abs(item["err"]) > partition.config.target for item in partition.trace)
        if partition.window_events < events:
            windows += 1
            if trace is not None:
                trace.append((windows, frame + 1, partition.theta, partition.freq, partition.skew,
                              sum(errors) / max(len(errors), 1), misses, partition.locked, partition.hops))
                errors = []
                misses = 0
    aligned = partition.locked and max(abs(value) for value in spread) < 0.6
    return first, partition.locked, partition.hops, aligned


def head_phase(theta, frame, start, seed):
    """Head phase less the stimulus's symbol instant, in symbols, in [-0.5, 0.5)"""
    freq_offset, phases = group_parameters(seed)
    common = sum(phases) / len(phases)
    signal = (start + frame) / (1.25 * (1.0 + freq_offset)) + common
    return (theta / SYMBOL - signal + 0.5) % 1.0 - 0.5


def survey(seeds, hop_windows, trace):
    rows = []
    for group, seed in enumerate(seeds):
        words = group_words(seed, FRAMES + VARIANTS)
        for start in range(VARIANTS):
            steps = [] if trace else None
            first, locked, hops, aligned = run_start(words[start:], hop_windows, steps, group)
            rows.append((group, seed, start, locked, first, hops, steps, aligned))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", choices=["1.0", "1.1"], default="1.0")
    parser.add_argument("--seeds", choices=["survey", "held-out"], default="survey")
    parser.add_argument("--trace", action="store_true")
    parser.add_argument("--check", action="store_true",
                        help="1.1: every start locked, and on the survey's seeds every 1.0 first lock within 25%%")
    parser.add_argument("--bad", action="store_true",
                        help="run release 1.0's loop under release 1.1's check, which must fail")
    options = parser.parse_args()

    seeds = SEEDS if options.seeds == "survey" else HELD_OUT
    hop_windows = HOP_WINDOWS if options.release == "1.1" and not options.bad else 0
    rows = survey(seeds, hop_windows, options.trace)

    print(f"release {options.release}, {options.seeds} seeds {seeds}, "
          f"{FRAMES} frames, lock window {LOCK_WINDOW} events")
    print("group seed start locked first_lock_frame steps aligned")
    for group, seed, start, locked, first, hops, steps, aligned in rows:
        print(f"{group:5d} {seed:4d} {start:5d} {int(locked):6d} {str(first):>16s} {hops:5d} {int(aligned):7d}")
    locked = sum(row[3] for row in rows)
    aligned = sum(row[7] for row in rows)
    print(f"{locked} of {len(rows)} starts locked after {FRAMES} frames, {aligned} of them with every track aligned")
    print(f"FIGURE survey_locked {locked}")
    print(f"FIGURE survey_locked_aligned {aligned}")

    if options.trace:
        # Head phase against that of the group's locked starts at the end
        # (the loop's own delay makes the true lock point differ by group)
        reference = {}
        for group, seed, start, is_locked, first, hops, steps, aligned in rows:
            if is_locked:
                window, frame, theta = steps[-1][:3]
                reference.setdefault(group, []).append(head_phase(theta, frame, start, seed))
        print("trace: head phase in symbols from the group's locked starts (their mean at "
              "the end), e the mean Mueller-Muller error, misses the lock detector's count "
              f"of events with 4|err| > target in the window (lock: fewer than 16 of {LOCK_WINDOW})")
        for group, seed, start, is_locked, first, hops, steps, aligned in rows:
            if is_locked:
                continue
            centre = sum(reference.get(group, [0.0])) / len(reference.get(group, [0.0]))
            print(f"trace group {group} seed {seed} start {start}")
            print("  window frame head_phase   freq    skew  mean_e misses locked steps")
            for window, frame, theta, freq, skew, mean_e, misses, win_locked, win_hops in steps:
                phase = (head_phase(theta, frame, start, seed) - centre + 0.5) % 1.0 - 0.5
                print(f"  {window:6d} {frame:5d} {phase:+10.3f} {freq:6d} {skew:7d} {mean_e:+7.1f} "
                      f"{misses:6d} {int(win_locked):6d} {win_hops:5d}")

    if not options.check:
        return 0
    failed = False
    if options.release == "1.1" and locked != len(rows):
        print(f"CHECK FAIL: {len(rows) - locked} starts not locked")
        failed = True
    # The 25% bar holds on the survey's seeds; on the held-out seeds it is reported
    if options.release == "1.1":
        base = survey(seeds, 0, False)
        held_out = options.seeds == "held-out"
        for old, new in zip(base, rows):
            if old[3] and (new[4] is None or new[4] > 1.25 * old[4]):
                verdict = "NOTE" if held_out and new[4] is not None else "CHECK FAIL"
                print(f"{verdict}: group {old[0]} start {old[2]} first lock {new[4]} against {old[4]} in 1.0")
                failed = failed or verdict == "CHECK FAIL"
    print("CHECK FAIL" if failed else "CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
