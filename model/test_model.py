#!/usr/bin/env python3
"""Reference model self-test"""

import os
import random
import re
import sys
import traceback

from gen_stimulus import group_words
from rdch_model import (HOP_BIT, HOP_WINDOWS, LoopConfig, Partition, TRACKS, farrow, fraction, main_tap, sat)
from rdch_top_model import deskew_rows, velocity_average

HERE = os.path.dirname(os.path.abspath(__file__))
INTERFACE = os.path.join(os.path.dirname(HERE), "doc", "interface.rst")
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def lagrange(samples, position):
    # Exact cubic through the samples at positions -1, 0, 1, 2
    total = 0.0
    nodes = (-1, 0, 1, 2)
    for i, node in enumerate(nodes):
        weight = 1.0
        for other in nodes:
            if other != node:
                weight *= (position - other) / (node - other)
        total += weight * samples[i]
    return total


def farrow_error(history, offset=0):
    worst = 0.0
    for position in range(2048):
        window = 1 if position >= 1024 else 0
        d = (position - 1024 * window) >> 2
        exact = 3.0 * lagrange(history[window:window + 4], (d + offset) / 256.0)
        worst = max(worst, abs(farrow(history, position) - exact))
    return worst


@test
def farrow_matches_lagrange():
    rng = random.Random(1)
    for _ in range(40):
        # Cubic through five samples in the 8-bit range
        a, b, c, d = (rng.uniform(-3, 3) for _ in range(4))
        history = [round(a + b * k + c * k * k / 4 + d * k ** 3 / 16) for k in range(5)]
        history = [max(-128, min(127, value)) for value in history]
        error = farrow_error(history)
        check(error <= 2.5, f"history {history}: error {error:.2f}")


@test
def farrow_wrong_reference_is_caught():
    # Comparing against an interpolant 1/16 sample away must fail
    history = [100, 40, -60, -120, -20]
    check(farrow_error(history, offset=16) > 2.5, "a shifted reference went unnoticed")


@test
def horner_values_fit_their_widths():
    worst = 0
    for corner in range(16):
        samples = [127 if corner >> i & 1 else -128 for i in range(4)]
        a, b, c, dd = samples
        c1 = -2 * a - 3 * b + 6 * c - dd
        c2 = 3 * a - 6 * b + 3 * c
        c3 = -a + 3 * b - 3 * c + dd
        check(max(abs(c1), abs(c2), abs(c3), abs(6 * b)) < 2048, f"coefficient of {samples}")
        for d in range(256):
            h2 = c2 + ((c3 * d) >> 8)
            h1 = c1 + ((h2 * d) >> 8)
            h0 = 6 * b + ((h1 * d) >> 8)
            worst = max(worst, abs(h2), abs(h1), abs(h0))
    check(worst < 8192, f"Horner value {worst} exceeds 14 bits")


@test
def interpolation_fractions():
    check(fraction(0) == 0, "phase 0")
    check(fraction((1 << 20) - 1) == 1278, "largest fraction")
    check(fraction(1 << 19) == 640, "half a symbol is 0.625 sample")


@test
def both_windows_and_fifth_sample():
    history = [10, 20, 30, 40, 127]
    changed = [10, 20, 30, 40, -128]

    # A point needs x[f-4] exactly when it lies in the second window, which the
    # half-symbol point does for every u from 384 (mu below 0.625)
    for position in range(0, 1279 + 640 + 1):
        moved = farrow(history, position) != farrow(changed, position)
        if position < 1024:
            check(not moved, f"position {position}: first window used the fifth sample")
        elif position >= 1040:
            check(moved, f"position {position}: second window ignored the fifth sample")

    # Both windows occur in traffic
    partition = Partition(LoopConfig(), trace=True)
    partition.run(group_words(5, 400))
    windows = {(event["u"] >= 1024, event["u"] + 640 >= 1024) for event in partition.trace}
    check((False, True) in windows and (False, False) in windows, f"windows seen {windows}")


@test
def event_rate():
    frames = 4000
    partition = Partition(LoopConfig())
    partition.run(group_words(5, frames))
    rate = partition.events / frames / TRACKS
    check(abs(rate - 0.8) < 0.002, f"open-loop rate {rate:.4f}")

    partition = Partition(LoopConfig(loop=True, lms=True, gain=True))
    partition.run(group_words(12, frames))
    rate = partition.events / frames / TRACKS
    check(0.795 < rate < 0.805, f"closed-loop rate {rate:.4f}")


@test
def saturation():
    check(sat(600, 10) == 511 and sat(-600, 10) == -512 and sat(5, 10) == 5, "sat10")
    check(sat(40000, 16) == 32767 and sat(-40000, 16) == -32768, "sat16")

    # Large coefficients saturate y_eq and the 8-bit output
    taps = [[32767] * 12 for _ in range(TRACKS)]
    partition = Partition(LoopConfig(coefficients=taps), trace=True)
    word = int.from_bytes(bytes([100] * 8), "little")
    streams = partition.run([word] * 20)
    check(max(event["y_eq"] for event in partition.trace) == 511, "y_eq not at 511")
    check(max(max(stream) for stream in streams) == 127, "eq_data not at 127")


@test
def gain_update_and_clamp():
    # Each gain is the previous event's gain plus its update
    config = LoopConfig(gain=True, agc_shift=3)
    partition = Partition(config, trace=True)
    partition.run(group_words(5, 600))
    events = [event for event in partition.trace if event["track"] == 2]
    for previous, current in zip(events, events[1:]):
        expected = previous["gain"]
        if previous["a"] != 0:
            expected += ((config.target - abs(previous["y_g"])) * 16) >> config.agc_shift
        check(current["gain"] == min(max(expected, 0), 65535),
              f"frame {current['frame']}: gain {current['gain']}, expected {expected}")

    # A tiny target and full-scale samples drive the gain to the lower clamp
    rng = random.Random(2)
    words = [rng.getrandbits(64) for _ in range(300)]
    partition = Partition(LoopConfig(gain=True, agc_shift=0, target=2), trace=True)
    partition.run(words)
    gains = [event["gain"] for event in partition.trace]
    check(min(gains) == 0, f"lowest gain {min(gains)}")


@test
def delayed_lms_and_constraint():
    partition = Partition(LoopConfig(lms=True, gain=True), trace=True)
    partition.run(group_words(12, 400))
    main = main_tap(partition.config.eq_taps)
    events = [event for event in partition.trace if event["track"] == 4]
    by_frame = {event["frame"]: event for event in events}
    delayed = 0
    for event in events:
        frame = event["frame"]
        taps = event["coefficients"]
        check(taps[main] == 16384 and taps[main - 1] == taps[main + 1], "main tap or pair moved")

        # The update of frame f is used from frame f + 2, never at f + 1
        if frame - 1 not in by_frame and frame + 1 in by_frame:
            check(by_frame[frame + 1]["coefficients"] == taps,
                  f"frame {frame + 1} used the update of frame {frame}")
        if frame + 1 not in by_frame and frame + 2 in by_frame:
            delayed += by_frame[frame + 2]["coefficients"] != taps
    check(delayed > 0, "no update ever reached frame f + 2")


@test
def loop_latency_is_seventeen_cycles():
    words = group_words(12, 80)
    changed = list(words)
    changed[40] ^= 0x40 << 24

    # Phase of every slot and timing error of every event, for both stimuli
    runs = []
    for stimulus in (words, changed):
        partition = Partition(LoopConfig(loop=True, lms=True, gain=True), trace=True)
        partition.run(stimulus)
        errors = {8 * e["frame"] + e["track"]: e["e"] for e in partition.trace}
        runs.append((partition.phases, errors))
    (phases, errors), (other_phases, other_errors) = runs

    # The first changed timing error moves the first phase exactly 17 cycles later
    changed_errors = sorted(c for c in errors if errors[c] != other_errors.get(c))
    check(changed_errors, "the changed sample moved no timing error")
    moved = [c for c in range(len(phases)) if phases[c] != other_phases[c]]
    check(moved and moved[0] == changed_errors[0] + 17,
          f"error changed at cycle {changed_errors[0]}, phase at {moved[:1]}")


@test
def reset_values_match_interface():
    with open(INTERFACE) as handle:
        text = handle.read()
    table = {}
    for name in ("kp", "ki", "ks", "kr", "ko", "lms_shift", "agc_shift", "target A"):
        match = re.search(r"^" + re.escape(name) + r"\s+(\d+)\s", text, re.MULTILINE)
        check(match is not None, f"{name} missing from the reset table")
        table[name.split()[0]] = int(match.group(1))
    defaults = LoopConfig()
    for name, value in table.items():
        check(getattr(defaults, name) == value, f"{name}: table {value}, model {getattr(defaults, name)}")


@test
def deskew_assembly():
    streams = [[16 * track + i for i in range(60)] for track in range(32)]
    offsets = [0] + [12 + track % 20 for track in range(1, 32)]
    rebase = max(offsets) + 2
    rows = deskew_rows(streams, offsets, rebase)
    check(len(rows) == 60 - (rebase - min(offsets)), f"{len(rows)} rows")
    for row, value in enumerate(rows):
        for track in range(32):
            lane = value >> (8 * track) & 0xFF
            check(lane == (16 * track + row + rebase - offsets[track]) & 0xFF,
                  f"row {row} lane {track}")


@test
def velocity_average_cases():
    groups = [(300, -40, True, True), (100, 20, True, True), (-50, 8, True, True),
              (7, 1, True, True)]
    check(velocity_average(groups[:1], (0, 0)) == (300, -40), "one group")
    check(velocity_average(groups[:2], (0, 0)) == (200, -10), "two groups")
    check(velocity_average(groups[:3], (0, 0)) == ((350 * 21845) >> 16, (-12 * 21845) >> 16),
          "three groups")
    check(velocity_average(groups, (0, 0)) == (357 >> 2, -11 >> 2), "four groups")
    unlocked = [(freq, skew, False, True) for freq, skew, _, _ in groups]
    check(velocity_average(unlocked, (5, 6)) == (5, 6), "no group holds the output")
    in_reset = [(freq, skew, True, False) for freq, skew, _, _ in groups]
    check(velocity_average(in_reset, (5, 6)) == (5, 6), "converters in reset hold the output")


@test
def stimulus_prefix_is_stable():
    check(group_words(9, 50) == group_words(9, 120)[:50], "prefix depends on length")


@test
def false_lock_step():
    # Seed 12 start 3 settles half a symbol off in release 1.0 and steps in 1.1
    words = group_words(12, 2003)[3:]
    released = Partition(LoopConfig(loop=True, lms=True, gain=True))
    stepped = Partition(LoopConfig(loop=True, lms=True, gain=True, hop_windows=HOP_WINDOWS))
    released.run(words)
    stepped.run(words)
    check(not released.locked and released.hops == 0, "release 1.0 left its false lock")
    check(stepped.locked and stepped.hops == 1, f"release 1.1 took {stepped.hops} steps, locked {stepped.locked}")


@test
def no_step_after_lock():
    # A burst of noise after the first lock is ridden through without a step
    words = group_words(12, 1500)[1:]
    partition = Partition(LoopConfig(loop=True, lms=True, gain=True, hop_windows=HOP_WINDOWS))
    partition.run(words[:400])
    check(partition.locked, "seed 12 start 1 is not locked by frame 400")
    noise = random.Random(1)
    partition.run([noise.getrandbits(64) for _ in range(800)])
    check(not partition.locked and partition.hops == 0,
          f"800 frames of noise gave {partition.hops} steps, locked {partition.locked}")
    partition.run(words[1200:1499])
    check(partition.hops == 0, "the step came after the noise")


@test
def step_keeps_velocity_words():
    # With the velocity feedback on, the step keeps F and R and clears S
    partition = Partition(LoopConfig(loop=True, velocity=True, hop_windows=HOP_WINDOWS))
    partition.freq, partition.skew, partition.skew_rate, partition.theta = 1234, 5678, -99, 0x300000
    partition.advance(1, (0, 0, 0, 0, 0, 0, True), lambda cycle: (0, 0))
    check((partition.freq, partition.skew, partition.skew_rate) == (1234, 0, -99),
          f"F, S, R after the step: {partition.freq}, {partition.skew}, {partition.skew_rate}")
    check(partition.theta == 0x300000 ^ HOP_BIT, f"theta after the step: {partition.theta:#x}")
    partition.config.velocity = False
    partition.advance(1, (0, 0, 0, 0, 0, 0, True), None)
    check((partition.freq, partition.skew, partition.skew_rate) == (0, 0, 0), "F or R kept without velocity feedback")


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        name = function.__name__
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print(f"pass {name}")
        sys.stdout.flush()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
