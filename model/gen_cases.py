#!/usr/bin/env python3
"""Test case generator"""

import math
import os
import random
import sys
import time
from multiprocessing import Pool

from gen_stimulus import group_words
from rdch_model import HOP_WINDOWS, LOCK_WINDOW, LoopConfig, Partition, TRACKS, main_tap
from rdch_top_model import deskew_rows

GROUPS = 4
WORDS = 2000
VARIANTS = 16
SYMBOLS = 2048
CORE_START = 700
COEFFICIENT_LINES = 16
WINDOW_LINES = 64
HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")

# Release 1.1 (--release 1.1) runs every loop with the false-lock step and
# writes its cases under tests/cases/acquisition
HOP = 0

# The limits case takes over the workload's converters at word LIMITS_START,
# after a core reset, with a signal that fades and surges and settings that
# drive every datapath limit
LIMITS_START = 1800
LIMITS_WORDS = 820
LIMITS_SEEDS = [81, 82, 83, 84]
LIMITS_LEAD = 40
LIMITS_FALL = 250
LIMITS_HOLD = 350
LIMITS_NAMES = ["equalizer sum", "gain product", "output byte", "gain floor", "gain ceiling",
                "LMS step", "coefficient"]

# The release case runs with an odd kr and an odd target, and restarts from
# the reset state at word RELEASE_START + k, after a core reset taken while
# every converter is held in reset. Its first RELEASE_CHECKED words must show
# bit 0 of kr in the symbols and put y_g on the lower slicer threshold.
RELEASE_START = 440
RELEASE_CHECKED = 250

# Register offsets
CONTROL = 0x004
LOOP_SHIFT = 0x008
STEP = 0x00C
TRACK_ENABLE = 0x010
TRACK_OFFSET = 0x080
END_OF_LIST = 0xFFF

# Stimulus seeds of groups 0 to 3. The base seeds are ones whose group locks
# from reset at variant 0, because many start phases end in a false lock of
# the timing loop. Later variants start at other phases and may not lock,
# which changes nothing for a bit-exact comparison. The lock seeds are ones
# whose four groups all lock within 300 words in variants 5 to 7.
SEEDS = {
    "base": [12, 16, 10, 3],
    "turn": [21, 22, 23, 24],
    "core": [31, 32, 33, 34],
    "lock": [60, 46, 72, 65],
    "release": [91, 92, 93, 94],
}


def track_offsets():
    # Track 0 lowest at 0, every other track at 12 to 40, distinct within a group
    rng = random.Random("offsets")
    pool = list(range(12, 41)) + [20, 33]
    while True:
        rng.shuffle(pool)
        offsets = [0] + pool
        groups = [offsets[8 * g:8 * g + 8] for g in range(GROUPS)]
        if all(len(set(group)) == TRACKS for group in groups):
            return offsets


SHAPES = {
    "A": [-260, 420, -760, -1400, 16384, -1400, -640, 380],
    "B": [360, -240, -660, -1300, 16384, -1300, -780, 440],
}


def coefficient_set(name):
    # Small pre- and post-cursor taps around the fixed main tap
    rng = random.Random(f"coefficients:{name}")
    shape = SHAPES[name]
    sets = []
    for _ in range(GROUPS * TRACKS):
        taps = [value + rng.randint(-150, 150) for value in shape]
        taps[main_tap(len(taps))] = 16384
        sets.append(taps)
    return sets


def limits_level(track, index):
    # Tracks 0 to 5 fade to 1/9 to 1/14 and then surge to six times full level
    # and clip. Track 6 stays at full level, and track 7 is four times too hot.
    if track == 6:
        return 1.0
    if track == 7:
        return 4.0
    if index < LIMITS_LEAD:
        return 1.0
    index -= LIMITS_LEAD
    low = 1.0 / (9 + track)
    if index < LIMITS_FALL:
        return math.exp(math.log(low) * index / LIMITS_FALL)
    if index < LIMITS_FALL + LIMITS_HOLD:
        return low
    return 6.0


def limits_words(seed):
    words = []
    for index, word in enumerate(group_words(seed, LIMITS_WORDS)):
        shaped = 0
        for track in range(TRACKS):
            value = (word >> (8 * track)) & 0xFF
            value = value - 256 if value & 0x80 else value
            value = int(round(value * limits_level(track, index)))
            shaped |= (max(-128, min(127, value)) & 0xFF) << (8 * track)
        words.append(shaped)
    return words


def limits_reached(words):
    # Find which limits of the datapath a limits variant drives
    config = case_config("limits")
    partition = Partition(config, trace=True)
    streams = [[] for _ in range(TRACKS)]
    reached = set()
    half = 1 << config.lms_shift >> 1
    for word in words:
        first = len(partition.trace)
        partition.step_frame(word, streams)
        for event in partition.trace[first:]:
            line = partition.line[event["track"]]
            total = sum(w * s for w, s in zip(event["coefficients"], line)) >> 14
            product = (event["y_eq"] * event["gain"]) >> 12
            step = ((config.target - abs(event["y_g"])) * 16) >> config.agc_shift
            if not -512 <= total <= 511:
                reached.add("equalizer sum")
            if not -512 <= product <= 511:
                reached.add("gain product")
            if not -128 <= event["y_g"] <= 127:
                reached.add("output byte")
            if event["a"] != 0 and event["gain"] + step < 0:
                reached.add("gain floor")
            if event["a"] != 0 and event["gain"] + step > 65535:
                reached.add("gain ceiling")
            if any(not -65536 <= (half - event["err"] * s) >> config.lms_shift <= 65535 for s in line):
                reached.add("LMS step")
            if 32767 in event["coefficients"] or -32768 in event["coefficients"]:
                reached.add("coefficient")
    return reached


def release_sensitivity(words):
    # Whether the first words give other symbols with bit 0 of kr cleared, and how
    # many events put 2 * y_g exactly one below -A
    config = case_config("release")
    partition = Partition(config, trace=True)
    streams = partition.run(words[:RELEASE_CHECKED])
    even = case_config("release")
    even.kr &= ~1
    even_streams = Partition(even).run(words[:RELEASE_CHECKED])
    hits = sum(1 for event in partition.trace if 2 * event["y_g"] == -config.target - 1)
    return streams != even_streams, hits


def case_config(name):
    if name == "limits":
        return LoopConfig(lms=True, gain=True, velocity=True, lms_shift=1, agc_shift=0, target=128,
                          hop_windows=HOP)
    if name == "turn":
        return LoopConfig(hop_windows=HOP)
    if name == "lock":
        return LoopConfig(loop=True, lms=True, gain=True, ko=13, hop_windows=HOP)
    if name == "release":
        return LoopConfig(loop=True, lms=True, gain=True, kr=11, target=15, hop_windows=HOP)
    return LoopConfig(loop=True, lms=True, gain=True, hop_windows=HOP)


def register_writes(config, offsets):
    writes = [(TRACK_OFFSET + 4 * track, offset) for track, offset in enumerate(offsets)]
    if config.loop_shift() != LoopConfig().loop_shift():
        writes.append((LOOP_SHIFT, config.loop_shift()))
    if config.step() != LoopConfig().step():
        writes.append((STEP, config.step()))
    writes.append((CONTROL, config.control()))
    writes.append((TRACK_ENABLE, 0xFFFFFFFF))
    writes.append((END_OF_LIST, 0))
    return writes


def run_variant(job):
    # The last two words may leave their symbols in the pipeline, so they count for nothing
    name, group, coefficients, words = job
    config = case_config(name)
    if coefficients is not None:
        config.coefficients = coefficients
    partition = Partition(config)
    streams = [[] for _ in range(TRACKS)]
    windows = []

    # Note the frame that closes each lock window and the flag it leaves
    for frame, word in enumerate(words[:-2]):
        closed = partition.events // LOCK_WINDOW
        partition.step_frame(word, streams)
        if partition.events // LOCK_WINDOW != closed:
            windows.append((frame, partition.locked))
    for stream in streams:
        if len(stream) > SYMBOLS:
            raise ValueError(f"{name} group {group}: {len(stream)} symbols exceed {SYMBOLS}")
    if len(windows) > WINDOW_LINES:
        raise ValueError(f"{name} group {group}: {len(windows)} lock windows exceed {WINDOW_LINES}")
    return streams, windows


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_streams(folder, suffix, group, results):
    symbols = []
    counts = []
    for streams, _ in results:
        for stream in streams:
            symbols.extend(f"{value & 0xFF:02X}" for value in stream)
            symbols.extend(["00"] * (SYMBOLS - len(stream)))
            counts.append(f"{len(stream):04X}")
    write_lines(os.path.join(folder, f"sym{suffix}_g{group}.hex"), symbols)
    write_lines(os.path.join(folder, f"count{suffix}_g{group}.hex"), counts)


def write_windows(folder, group, results):
    lines = []
    for _, windows in results:
        lines.extend(f"{frame:04X}{int(locked)}" for frame, locked in windows)
        lines.extend(["FFFF0"] * (WINDOW_LINES - len(windows)))
    write_lines(os.path.join(folder, f"lock_g{group}.hex"), lines)


README = """\
Generated by model/gen_cases.py from the reference model in model/. Do not
edit these files; run python3 model/gen_cases.py to write them again.

Cases
  base  loop, LMS and gain control on, velocity feedback off
  turn  open loop (CONTROL 0), with coefficient sets A and B
  core  as base, for a core reset in mid-traffic
  lock  as base with other seeds and ko = 13 written to STEP, so that all
        four groups lock early
  limits
        the tail of the workload: its own converter words take over from
        word LIMITS_START of base, behind a core reset, with CONTROL = 0xE
        (LMS, gain control and velocity feedback, loop open) and
        STEP = 0x80000109 (lms_shift 1, agc_shift 0, target 128). Tracks 0
        to 5 fade to 1/9 to 1/14 of their level and then surge to six times
        it, track 6 keeps its level and track 7 is four times too hot, all
        clipped to 8 bits. The generator checks that in every group and
        variant this drives the equalizer sum, the gain product, the output
        byte, the LMS step and the coefficients to their limits, and the
        gain to 0 and to 65535.

Every case has K = {variants} variants and L = {symbols} symbol lines per track and
variant, and every case but limits has {words} converter words per group.
CORE_START is {core_start}.
LOOP_SHIFT is never written, and STEP only in lock, so the other cases run
on their reset values. Track 0 has offset 0 and every other track an offset
from 12 to 40.

Variant k means that the partition accepted words k, k+1 and on, the first
k having been lost at start-up. In core, variant k starts from the reset
state at word CORE_START + k, with the registers of config.hex in force.
In limits, it starts from the reset state at word LIMITS_START + k, which
is line k of its adcN.hex, after the writes of its config.hex; LIMITS_START
is {limits_start}, given in start.hex, and adcN.hex holds {limits_words} words.
The counts leave out the symbols of the last two words of a variant, which
may still be in the pipeline when the words run out.

Files, one hex number per line
  adcN.hex         word i of group N (16 digits), driven on the i-th rising
                   edge of adc_clkN after adc_rst_nN is released
                   (limits: word LIMITS_START + i)
  config.hex       AXI writes made in order before the converter resets are
                   released: 3-digit byte address, then 8-digit data; the
                   last line is FFF00000000 (limits: made before the
                   core reset)
  sym_gN.hex       line (k*8 + t)*L + j is symbol j (eq_data, two's
                   complement) of track t of group N in variant k; unused
                   lines are 00
  count_gN.hex     line k*8 + t is the number of valid symbols (4 digits)
  symA_gN.hex, countA_gN.hex, symB_gN.hex, countB_gN.hex (turn)
                   the same, with coefficient set A or B in every track
                   before the first word
  coefA.hex, coefB.hex (turn)
                   line T*16 + tap is the coefficient (4 digits) of track T;
                   taps 8 to 15 are 0000
  rows.hex (base)  det_data rows for variant 0 in every group (64 digits,
                   bits 8T+7:8T are track T); row n lane T holds symbol
                   n + B - offset_T of track T, with B = {rebase}
  rows_count.hex   number of rows in rows.hex
  start.hex (limits)
                   LIMITS_START (4 digits)
  lock_gN.hex (lock)
                   line k*{window_lines} + w is lock window w of group N in variant k:
                   the frame (4 digits) in which its 256th event fell, then
                   the lock flag after it (1 digit); frame f is the word
                   k + f, and unused lines are FFFF0

rows.hex assumes that the four converter resets are released in the same
cycle, so that the restart sees every track enabled with every count at 0.
"""

RELEASE_README = """\
Generated by model/gen_cases.py from the reference model in model/. Do not
edit these files; run python3 model/gen_cases.py to write them again.

release holds the files that tests/cases/README.txt describes for core,
and its config.hex also writes LOOP_SHIFT = 0x{loop_shift:08X} (kr = {kr}) and
STEP = 0x{step:08X} (target {target}), with loop, LMS and gain control on. Its
converter words run from word 0 at start-up, and the testbench later holds
every converter in reset across a core reset.

  sym_gN.hex, count_gN.hex
                   start-up: variant k accepted words k, k+1 and on
  symR_gN.hex, countR_gN.hex
                   after the core reset: variant k starts from the reset
                   state at word {start} + k

The generator checks that in every group and variant of both, the first
{checked} words give other symbols with kr = 10, and that at least one event
gives y_g = {threshold}, where 2 * y_g lies exactly one below -A.

tests/cases/release_bad.py writes a copy whose restart variants start one
word late, on which the release run must fail.
"""


README_1_1 = """Generated by model/gen_cases.py --release 1.1 from the reference model in
model/. Do not edit these files; run python3 model/gen_cases.py --release 1.1
to write them again.

Release 1.1's cases: those of release 1.0 (tests/cases/README.txt), written
again with the false-lock step of the timing loop (HOP_WINDOWS in
model/rdch_model.py). The cases with the loop open (turn, limits) never
step, so they are links to release 1.0's folders.
"""


def main():
    global CASES, HOP
    if sys.argv[1:] == ["--release", "1.1"]:
        CASES = os.path.join(CASES, "acquisition")
        HOP = HOP_WINDOWS
    elif sys.argv[1:]:
        print("usage: gen_cases.py [--release 1.1]")
        return 2
    started = time.time()
    offsets = track_offsets()
    sets = {"A": coefficient_set("A"), "B": coefficient_set("B")}

    # Converter words of every case and group
    stimulus = {(name, group): group_words(seed, WORDS)
                for name, seeds in SEEDS.items() for group, seed in enumerate(seeds)}
    print(f"stimulus ready in {time.time() - started:.1f} s", flush=True)

    # One job per case, coefficient set, group and variant
    jobs = []
    for name in SEEDS:
        start = CORE_START if name == "core" else 0
        suffixes = {"": None}
        if name == "turn":
            suffixes.update(sets)
        for suffix, coefficients in suffixes.items():
            for group in range(GROUPS):
                tracks = None
                if coefficients is not None:
                    tracks = coefficients[8 * group:8 * group + 8]
                for variant in range(VARIANTS):
                    words = stimulus[(name, group)][start + variant:]
                    jobs.append(((name, suffix, group, variant), (name, group, tracks, words)))
    for group in range(GROUPS):
        for variant in range(VARIANTS):
            words = stimulus[("release", group)][RELEASE_START + variant:]
            jobs.append((("release", "R", group, variant), ("release", group, None, words)))
    release_words = [stimulus[("release", group)][start + variant:]
                     for start in (0, RELEASE_START) for group in range(GROUPS) for variant in range(VARIANTS)]
    limits = [limits_words(seed) for seed in LIMITS_SEEDS]
    for group in range(GROUPS):
        for variant in range(VARIANTS):
            jobs.append((("limits", "", group, variant), ("limits", group, None, limits[group][variant:])))

    print(f"running {len(jobs)} partition runs on 2 processes", flush=True)
    with Pool(2) as pool:
        results = pool.map(run_variant, [job for _, job in jobs], chunksize=4)
        reached = pool.map(limits_reached, [words[variant:] for words in limits for variant in range(VARIANTS)])
        sensitivity = pool.map(release_sensitivity, release_words)
    streams = {key: result for (key, _), result in zip(jobs, results)}
    print(f"model runs done in {time.time() - started:.1f} s", flush=True)

    # Check that every limits variant drives every limit
    for index, found in enumerate(reached):
        missing = [name for name in LIMITS_NAMES if name not in found]
        if missing:
            raise ValueError(f"limits group {index // VARIANTS} variant {index % VARIANTS} "
                             f"reaches no {', '.join(missing)}")
    print(f"limits: every group and variant reaches {', '.join(LIMITS_NAMES)}", flush=True)

    # Check that every release variant shows bit 0 of kr and meets the lower threshold
    for index, (changed, hits) in enumerate(sensitivity):
        segment = "restart" if index >= GROUPS * VARIANTS else "start-up"
        where = f"release {segment} group {index // VARIANTS % GROUPS} variant {index % VARIANTS}"
        if not changed:
            raise ValueError(f"{where}: its first {RELEASE_CHECKED} words give the same symbols with kr even")
        if hits == 0:
            raise ValueError(f"{where}: no y_g on the lower slicer threshold in its first {RELEASE_CHECKED} words")
    fewest = min(hits for _, hits in sensitivity)
    print(f"release: every variant changes with bit 0 of kr and meets the lower threshold "
          f"at least {fewest} times", flush=True)

    for name in SEEDS:
        folder = os.path.join(CASES, name)
        if HOP and not case_config(name).loop:
            # An open loop never steps, so release 1.0's case stands
            link_case(name)
            continue
        os.makedirs(folder, exist_ok=True)
        config = case_config(name)

        # Converter words and register writes
        for group in range(GROUPS):
            write_lines(os.path.join(folder, f"adc{group}.hex"),
                        [f"{word:016X}" for word in stimulus[(name, group)]])
        write_lines(os.path.join(folder, "config.hex"),
                    [f"{address:03X}{data:08X}" for address, data in register_writes(config, offsets)])

        # Expected symbol streams
        suffixes = [""] + (["A", "B"] if name == "turn" else []) + (["R"] if name == "release" else [])
        for suffix in suffixes:
            for group in range(GROUPS):
                results = [streams[(name, suffix, group, variant)] for variant in range(VARIANTS)]
                write_streams(folder, suffix, group, results)
                if name == "lock":
                    write_windows(folder, group, results)

        # Coefficient sets
        if name == "turn":
            for label, tracks in sets.items():
                lines = []
                for taps in tracks:
                    padded = taps + [0] * (COEFFICIENT_LINES - len(taps))
                    lines.extend(f"{value & 0xFFFF:04X}" for value in padded)
                write_lines(os.path.join(folder, f"coef{label}.hex"), lines)

        # Deskewed rows, every group at variant 0
        if name == "base":
            tracks = [stream for group in range(GROUPS)
                      for stream in streams[(name, "", group, 0)][0]]
            rebase = max(offsets) + 2
            rows = deskew_rows(tracks, offsets, rebase)
            write_lines(os.path.join(folder, "rows.hex"), [f"{row:064X}" for row in rows])
            write_lines(os.path.join(folder, "rows_count.hex"), [f"{len(rows):04X}"])
        print(f"wrote {folder}", flush=True)

    # Limits words, settings and streams
    folder = os.path.join(CASES, "limits")
    if HOP:
        link_case("limits")
    else:
        write_limits(folder, limits, streams)

    with open(os.path.join(CASES, "release", "README.txt"), "w") as handle:
        config = case_config("release")
        handle.write(RELEASE_README.format(start=RELEASE_START, checked=RELEASE_CHECKED,
                                           loop_shift=config.loop_shift(), kr=config.kr,
                                           step=config.step(), target=config.target,
                                           threshold=-(config.target + 1) // 2))

    with open(os.path.join(CASES, "README.txt"), "w") as handle:
        handle.write(README_1_1 if HOP else
                     README.format(words=WORDS, variants=VARIANTS, symbols=SYMBOLS,
                                   core_start=CORE_START, rebase=max(offsets) + 2,
                                   window_lines=WINDOW_LINES, limits_start=LIMITS_START,
                                   limits_words=LIMITS_WORDS))
    print(f"done in {time.time() - started:.1f} s")
    return 0


def link_case(name):
    # A relative link to release 1.0's folder of the same case
    path = os.path.join(CASES, name)
    if os.path.islink(path):
        os.remove(path)
    elif os.path.isdir(path):
        raise ValueError(f"{path} is a folder, not a link to release 1.0's case")
    os.symlink(os.path.join("..", name), path)
    print(f"linked {path} to release 1.0's case", flush=True)


def write_limits(folder, limits, streams):
    os.makedirs(folder, exist_ok=True)
    config = case_config("limits")
    for group in range(GROUPS):
        write_lines(os.path.join(folder, f"adc{group}.hex"), [f"{word:016X}" for word in limits[group]])
        write_streams(folder, "", group,
                      [streams[("limits", "", group, variant)] for variant in range(VARIANTS)])
    writes = [(CONTROL, config.control()), (STEP, config.step()), (END_OF_LIST, 0)]
    write_lines(os.path.join(folder, "config.hex"), [f"{address:03X}{data:08X}" for address, data in writes])
    write_lines(os.path.join(folder, "start.hex"), [f"{LIMITS_START:04X}"])
    print(f"wrote {folder}", flush=True)


if __name__ == "__main__":
    sys.exit(main())
