#!/usr/bin/env python3
"""Test case generator"""

import math
import os
import random
import sys
import time
from multiprocessing import Pool

import lock_survey
from gen_stimulus import gaussian, group_words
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

The acquisition case exists only in release 1.1. It starts the groups at
start phases where release 1.0 falsely locks, and its README.txt describes
its files, which are generated as well.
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

    if HOP:
        write_acquisition(offsets)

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


# The acquisition case (release 1.1) starts every group at a start phase that
# the lock survey (model/lock_survey.py) finds falsely locked in release 1.0,
# first from reset and again after a core reset taken in mid-acquisition.
# Between the two each group restarts with the loop open and the velocity
# feedback on, and CONTROL is written while the converter clocks stand still:
# the loop closes, the feedback turns off after the false-lock step, the loop
# opens after a few windows without lock and closes again, and once groups
# have locked it opens and closes in front of a fade that keeps them unlocked
# until they step again. Group CONVERTER_GROUP takes
# a converter reset early in the first acquisition, and a noise burst ends
# the second once every group has locked. Word numbers below are lines of
# adcN.hex.
ACQUISITION_SEEDS = [12, 16, 10, 3]
START_VARIANT = 6
START_SHIFTS = [2, 6, 7, 5]
CONVERTER_GROUP = 1
CONVERTER_ASSERT = 200
CONVERTER_RELEASE = 257
CONVERTER_FIRST = CONVERTER_ASSERT - 10
HOLD = 880
RELEASE = 940
LOOP_VARIANT = 6
LOOP_SHIFTS = [2, 6, 8, 2]
OPEN_FRAMES = 200
STOP = RELEASE + LOOP_VARIANT + OPEN_FRAMES + 3
LOOP_FIRST = 8 * (STOP - 3) - 6
VELOCITY_STOP = RELEASE + LOOP_VARIANT + 623
COUNTED_OPEN = VELOCITY_STOP + 31
COUNTED_CLOSE = COUNTED_OPEN + 100
LOCKED_OPEN = COUNTED_CLOSE + 640
LOCKED_CLOSE = LOCKED_OPEN + 80
FADE_START = LOCKED_CLOSE - 20
FADE_WORDS = 480
CORE_RESET = FADE_START + FADE_WORDS + 20
RESTART = CORE_RESET + 2
RESTART_SHIFTS = [2, 1, 12, 0]
BURST_START = RESTART + 900
BURST_WORDS = 440
BURST_NOISE = 12.0
ACQUISITION_WORDS = BURST_START + BURST_WORDS + 160
CANDIDATES = 16

# A released converter refuses 3 words in reset and loses 3 in its exchange
CONVERTER_REFUSED = 6

# Lock windows that a group must hold locked before its segment ends
LOCKED_MARGIN = 3

# Windows without lock counted when the loop opens the second time
COUNTED_LEAST = 1

# Groups of each loop candidate that must show the count cleared and the step armed again
COUNTED_GROUPS_LEAST = 1
LOCKED_GROUPS_LEAST = 1


class LoopClosing(Partition):
    """Partition whose loop, open at first, changes state at each event position
    8 * frame + track in switches, and whose velocity feedback, on at first, is
    off from run cycle velocity_off on"""

    def __init__(self, config, switches, velocity_off):
        self.switches = switches
        self.velocity_off = velocity_off
        self.snapshot = None
        self.switched = []
        super().__init__(config)

    # The count and the arming as they stand at each change of the loop
    def event(self, track, frame, *rest):
        loop = sum(8 * frame + track >= switch for switch in self.switches) % 2 == 1
        if loop != self.config.loop:
            self.switched.append((self.unlocked_windows, self.acquired))
        self.config.loop = loop
        return super().event(track, frame, *rest)

    # F and R as they stand after the last run cycle before the feedback turns off
    def advance(self, cycle, correction, head_velocity):
        self.config.velocity = cycle < self.velocity_off
        super().advance(cycle, correction, head_velocity)
        if cycle == self.velocity_off - 1:
            self.snapshot = (self.freq, self.skew_rate)


def acquisition_config(loop, velocity=False):
    return LoopConfig(loop=loop, lms=True, gain=True, velocity=velocity, hop_windows=HOP)


def loop_closing(config, switches, first_number):
    # When the converter clocks stop after rising edge VELOCITY_STOP, the partitions
    # have taken the words up to VELOCITY_STOP - 3, so the feedback turns off with
    # the frame of word VELOCITY_STOP - 2
    velocity_off = 8 * (VELOCITY_STOP - 2 - first_number)
    return LoopClosing(config, [switch - 8 * first_number for switch in switches], velocity_off)


def loop_switches(candidate):
    # A CONTROL write in any stop reaches the events at the same distance from the stop
    return [LOOP_FIRST + candidate + 8 * (stop - STOP)
            for stop in (STOP, COUNTED_OPEN, COUNTED_CLOSE, LOCKED_OPEN, LOCKED_CLOSE)]


def acquisition_run(job):
    # Streams and lock windows of the words taken, numbered as in adcN.hex, the count
    # of windows without lock at the end, and for set L the snapshot of F and R and the
    # state at each change of the loop. The last two words may leave their symbols in
    # the pipeline, so they count for nothing.
    words, numbers, switches = job
    if switches is None:
        partition = Partition(acquisition_config(True))
    else:
        partition = loop_closing(acquisition_config(False, True), switches, numbers[0])
    streams = [[] for _ in range(TRACKS)]
    windows = []
    for number, word in zip(numbers[:-2], words[:-2]):
        closed = partition.events // LOCK_WINDOW
        hops = partition.hops
        partition.step_frame(word, streams)
        if partition.events // LOCK_WINDOW != closed:
            windows.append((number, partition.locked, partition.hops - hops))
    return streams, windows, (partition.unlocked_windows, getattr(partition, "snapshot", None),
                              getattr(partition, "switched", None))


def false_lock_1_0(job):
    # The survey's test: not locked after its frame count, without the step
    words, first_closed, first_number = job
    if first_closed is None:
        return not lock_survey.run_start(words, 0)[1]
    partition = loop_closing(LoopConfig(lms=True, gain=True, velocity=True), [first_closed], first_number)
    partition.run(words[:(first_closed - 8 * first_number) // 8 + 1 + lock_survey.FRAMES])
    return not partition.locked


def first_lock(windows):
    return next((number for number, locked, _ in windows if locked), None)


def acquisition_words(stimulus):
    # Start-up words, the open-loop restart from RELEASE, the restart from RESTART
    words = []
    for group, seed in enumerate(ACQUISITION_SEEDS):
        source = stimulus[seed]
        start = source[START_SHIFTS[group]:][:RELEASE]
        loop = source[LOOP_SHIFTS[group]:][:RESTART - RELEASE]
        restart = source[RESTART_SHIFTS[group]:][:ACQUISITION_WORDS - RESTART]
        words.append(start + loop + restart)

    # Noise on every sample of the burst and of the fade, clipped to 8 bits
    for group, seed in enumerate(ACQUISITION_SEEDS):
        for name, start, count in (("burst", BURST_START, BURST_WORDS), ("fade", FADE_START, FADE_WORDS)):
            noise = gaussian(random.Random(f"{name}:{seed}"), TRACKS * count)
            for index in range(count):
                word = words[group][start + index]
                noisy = 0
                for track in range(TRACKS):
                    value = (word >> (8 * track)) & 0xFF
                    value = value - 256 if value & 0x80 else value
                    value = int(round(value + BURST_NOISE * noise[TRACKS * index + track]))
                    noisy |= (max(-128, min(127, value)) & 0xFF) << (8 * track)
                words[group][start + index] = noisy
    return words


def acquisition_jobs(words):
    # One job per set, group and variant or candidate
    jobs = {}
    for group in range(GROUPS):
        for variant in range(VARIANTS):
            numbers = list(range(variant, HOLD))
            jobs[("", group, variant)] = (numbers, None)
            numbers = list(range(RESTART + variant, ACQUISITION_WORDS))
            jobs[("R", group, variant)] = (numbers, None)
        for candidate in range(CANDIDATES):
            numbers = list(range(RELEASE + LOOP_VARIANT, CORE_RESET))
            jobs[("L", group, candidate)] = (numbers, loop_switches(candidate))

    # The converter reset leaves out the words from the one after the last taken to
    # the first one taken after the release
    resumed = CONVERTER_RELEASE + CONVERTER_REFUSED
    for candidate in range(CANDIDATES):
        last = CONVERTER_FIRST + candidate
        numbers = list(range(START_VARIANT, last + 1)) + list(range(resumed, HOLD))
        jobs[("C", CONVERTER_GROUP, candidate)] = (numbers, None)
    return {key: ([words[key[1]][n] for n in numbers], numbers, switches)
            for key, (numbers, switches) in jobs.items()}


def acquisition_starts(stimulus):
    # Stimulus start of every variant or candidate, as in the survey's table
    starts = {}
    for group, seed in enumerate(ACQUISITION_SEEDS):
        for index in range(VARIANTS):
            starts[("", group, index)] = (seed, START_SHIFTS[group] + index, None)
            starts[("R", group, index)] = (seed, RESTART_SHIFTS[group] + index, None)
            starts[("L", group, index)] = (seed, LOOP_SHIFTS[group] + LOOP_VARIANT, LOOP_FIRST + index)
        if group == CONVERTER_GROUP:
            for index in range(CANDIDATES):
                starts[("C", group, index)] = (seed, START_SHIFTS[group] + START_VARIANT, None)
    return starts


def check_acquisition(results, flags, starts):
    # Hold each set to what its part of the run must show
    def fail(key, message):
        raise ValueError(f"acquisition set '{key[0] or 'start-up'}' group {key[1]} index {key[2]}: {message}")

    window_words = LOCK_WINDOW * 5 // (4 * TRACKS)
    for group in range(GROUPS):
        for key, end in (((("", group, START_VARIANT)), HOLD), (("R", group, 1), BURST_START),
                         (("R", group, 2), BURST_START)):
            _, windows, _ = results[key]
            seed, start, _ = starts[key]
            locked = first_lock(windows)
            if not flags[key] or start > 15:
                fail(key, f"start {start} of seed {seed} is not a release 1.0 false lock of the survey")
            if sum(hops for _, _, hops in windows) == 0:
                fail(key, "locks without the false-lock step")
            if locked is None or locked > end - 2 - LOCKED_MARGIN * window_words:
                fail(key, f"locks at word {locked}, too late before word {end}")

        # The burst must unlock a locked group for long enough that a step would follow
        for variant in (1, 2):
            key = ("R", group, variant)
            _, windows, _ = results[key]
            run = longest = 0
            for number, locked, _ in windows:
                if number >= BURST_START:
                    run = 0 if locked else run + 1
                    longest = max(longest, run)
            if longest < HOP_WINDOWS + 1:
                fail(key, f"the burst leaves only {longest} windows in a row without lock")

        # Windows that count with the loop open would bring the step forward, and F must
        # differ from 0 when it is read, so that a step that clears it shows
        for candidate in range(CANDIDATES):
            key = ("L", group, candidate)
            _, windows, (count, snapshot, _) = results[key]
            close, reopen = [switch // 8 for switch in loop_switches(candidate)[:2]]
            opened = [window for window in windows if window[0] < close]
            after = [window for window in windows if close <= window[0] < reopen]
            if any(locked for _, locked, _ in opened) or len(opened) < 3:
                fail(key, f"{len(opened)} windows with the loop open, or one of them locked")
            if any(locked for _, locked, _ in after):
                fail(key, "locks before the loop opens again")
            if [hops for _, _, hops in after[:HOP_WINDOWS + 1]] != [0] * (HOP_WINDOWS - 1) + [1, 0]:
                fail(key, "does not step at the tenth window after the loop closed, and then only")
            if after[HOP_WINDOWS - 1][0] > VELOCITY_STOP - 3 or count == 0:
                fail(key, f"the stop at word {VELOCITY_STOP} comes before the step, "
                          f"or the core reset finds a count of {count}")
            if snapshot is None or snapshot[0] == 0:
                fail(key, f"F and R read {snapshot} at the stop")
            if not flags[key]:
                fail(key, "locks in release 1.0 once the loop is closed")

    # A count that the open loop cleared shows as a step a full 10 windows after the
    # loop closed again, and a group that has locked is armed again by the open loop,
    # so that it steps 10 windows after the loop closed in the fade
    for candidate in range(CANDIDATES):
        counted = armed = 0
        for group in range(GROUPS):
            key = ("L", group, candidate)
            _, windows, (_, _, switched) = results[key]
            switches = [switch // 8 for switch in loop_switches(candidate)]
            closed = [window for window in windows if window[0] >= switches[2]][:HOP_WINDOWS]
            if (switched[1][0] >= COUNTED_LEAST and not any(locked for _, locked, _ in closed)
                    and [hops for _, _, hops in closed] == [0] * (HOP_WINDOWS - 1) + [1]):
                counted += 1
            faded = [window for window in windows if window[0] >= switches[4]][:HOP_WINDOWS]
            if any(locked for _, locked, _ in faded) or [hops for _, _, hops in faded] != [0] * (HOP_WINDOWS - 1) + [1]:
                fail(key, "does not step at the tenth window after the loop closed in the fade")
            if faded[-1][0] > CORE_RESET - 3:
                fail(key, f"the step at word {faded[-1][0]} comes after the core reset")
            armed += switched[3][1]
        if counted < COUNTED_GROUPS_LEAST or armed < LOCKED_GROUPS_LEAST:
            fail(("L", "any", candidate), f"{counted} groups show the count cleared by the open loop "
                                          f"and {armed} groups have locked when the loop opens before the fade")
        print(f"acquisition: loop candidate {candidate}: {counted} groups step 10 windows after the loop "
              f"closed with windows counted, {armed} locked before the fade", flush=True)

    for candidate in range(CANDIDATES):
        key = ("C", CONVERTER_GROUP, candidate)
        _, windows, _ = results[key]
        last = CONVERTER_FIRST + candidate
        before = [window for window in windows if window[0] <= last]
        after = [window for window in windows if window[0] > last]
        if not before or any(locked for _, locked, _ in before):
            fail(key, "no unlocked window before the converter reset")
        if sum(hops for _, _, hops in after) == 0:
            fail(key, "no false-lock step after the converter reset")
        # The last words taken lie just before the reset, so those candidates must lock in time
        locked = first_lock(windows)
        if CONVERTER_ASSERT - 3 <= last < CONVERTER_ASSERT:
            if locked is None or locked > HOLD - 2 - LOCKED_MARGIN * window_words:
                fail(key, f"locks at word {locked}, too late before word {HOLD}")


def acquisition_schedule():
    return [START_VARIANT, CONVERTER_GROUP, CONVERTER_ASSERT, CONVERTER_RELEASE, CONVERTER_FIRST, HOLD,
            RELEASE, LOOP_VARIANT, STOP, LOOP_FIRST, acquisition_config(False, True).control(),
            acquisition_config(True, True).control(), CORE_RESET, RESTART, BURST_START, BURST_WORDS,
            VELOCITY_STOP, acquisition_config(True).control(), COUNTED_OPEN, COUNTED_CLOSE, LOCKED_OPEN,
            LOCKED_CLOSE, acquisition_config(False).control(), FADE_START, FADE_WORDS]


def write_acquisition(offsets):
    started = time.time()
    folder = os.path.join(CASES, "acquisition")
    stimulus = {seed: group_words(seed, ACQUISITION_WORDS + 2 * VARIANTS + lock_survey.FRAMES)
                for seed in ACQUISITION_SEEDS}
    words = acquisition_words(stimulus)
    jobs = acquisition_jobs(words)
    starts = acquisition_starts(stimulus)

    # The release 1.0 test of every distinct start, with the loop closing for set L
    tests = sorted({(seed, start, closed) for seed, start, closed in starts.values()},
                   key=lambda item: (item[0], item[1], -1 if item[2] is None else item[2]))
    print(f"acquisition: {len(jobs)} partition runs and {len(tests)} release 1.0 runs on 2 processes", flush=True)
    with Pool(2) as pool:
        outcome = pool.map(acquisition_run, list(jobs.values()), chunksize=4)
        tested = pool.map(false_lock_1_0, [(stimulus[seed][start:], closed, RELEASE + LOOP_VARIANT)
                                           for seed, start, closed in tests])
    results = dict(zip(jobs, outcome))
    false_locks = dict(zip(tests, tested))
    flags = {key: false_locks[start] for key, start in starts.items()}
    for key, (streams, windows, _) in results.items():
        if max(len(stream) for stream in streams) > SYMBOLS or len(windows) > WINDOW_LINES:
            raise ValueError(f"acquisition {key}: {max(map(len, streams))} symbols, {len(windows)} windows")
    check_acquisition(results, flags, starts)
    print(f"acquisition: model runs done in {time.time() - started:.1f} s", flush=True)

    # Converter words, register writes and the schedule
    os.makedirs(folder, exist_ok=True)
    for group in range(GROUPS):
        write_lines(os.path.join(folder, f"adc{group}.hex"), [f"{word:016X}" for word in words[group]])
    write_lines(os.path.join(folder, "config.hex"),
                [f"{address:03X}{data:08X}" for address, data in register_writes(acquisition_config(True), offsets)])
    write_lines(os.path.join(folder, "schedule.hex"), [f"{value:04X}" for value in acquisition_schedule()])

    # Streams, lock windows and starts of every set
    for suffix, groups, count in (("", range(GROUPS), VARIANTS), ("R", range(GROUPS), VARIANTS),
                                  ("L", range(GROUPS), CANDIDATES), ("C", [CONVERTER_GROUP], CANDIDATES)):
        for group in groups:
            keys = [(suffix, group, index) for index in range(count)]
            outcome = [results[key] for key in keys]
            write_streams(folder, suffix, group, [(streams, windows) for streams, windows, _ in outcome])
            lines = []
            for _, windows, _ in outcome:
                lines.extend(f"{number:04X}{int(locked)}" for number, locked, _ in windows)
                lines.extend(["FFFF0"] * (WINDOW_LINES - len(windows)))
            write_lines(os.path.join(folder, f"lock{suffix}_g{group}.hex"), lines)
            lines = []
            for key, (_, windows, _) in zip(keys, outcome):
                seed, start, _ = starts[key]
                locked = first_lock(windows)
                steps = sum(hops for _, _, hops in windows)
                lines.append(f"{seed:02X}{start:02X}{int(flags[key])}{steps:X}"
                             f"{0xFFFF if locked is None else locked:04X}")
            write_lines(os.path.join(folder, f"start{suffix}_g{group}.hex"), lines)

            # GROUP_FREQ_N and GROUP_SKEW_N where the feedback turns off, sign-extended
            if suffix == "L":
                lines = []
                for _, _, (_, (freq, rate), _) in outcome:
                    lines.extend([f"{freq & 0xFFFFFFFF:08X}", f"{rate & 0xFFFFFFFF:08X}"])
                write_lines(os.path.join(folder, f"registersL_g{group}.hex"), lines)

    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write(ACQUISITION_README.format(**acquisition_values()))
    print(f"wrote {folder} in {time.time() - started:.1f} s", flush=True)


def acquisition_values():
    return dict(hold=HOLD, seeds=", ".join(map(str, ACQUISITION_SEEDS)),
                starts=", ".join(str(shift + START_VARIANT) for shift in START_SHIFTS),
                start_variant=START_VARIANT, converter_group=CONVERTER_GROUP,
                converter_assert=CONVERTER_ASSERT, converter_release=CONVERTER_RELEASE,
                resumed=CONVERTER_RELEASE + CONVERTER_REFUSED, converter_first=CONVERTER_FIRST,
                release=RELEASE, loop_variant=LOOP_VARIANT, loop_first_word=RELEASE + LOOP_VARIANT,
                stop=STOP, loop_first=LOOP_FIRST, open=acquisition_config(False, True).control(),
                closed=acquisition_config(True, True).control(), core_reset=CORE_RESET, restart=RESTART,
                restart_starts=", ".join(str(shift + 2) for shift in RESTART_SHIFTS),
                velocity_stop=VELOCITY_STOP, feedback_off=acquisition_config(True).control(),
                burst_start=BURST_START, burst_end=BURST_START + BURST_WORDS - 1, burst_noise=BURST_NOISE,
                counted_open=COUNTED_OPEN, counted_close=COUNTED_CLOSE, locked_open=LOCKED_OPEN,
                locked_close=LOCKED_CLOSE, open_off=acquisition_config(False).control(),
                fade_start=FADE_START, fade_end=FADE_START + FADE_WORDS - 1,
                words=ACQUISITION_WORDS, candidates=CANDIDATES, window_lines=WINDOW_LINES,
                counted_least=COUNTED_GROUPS_LEAST, locked_least=LOCKED_GROUPS_LEAST)


ACQUISITION_README = """\
Generated by model/gen_cases.py --release 1.1 from the reference model in
model/. Do not edit these files; run python3 model/gen_cases.py --release 1.1
to write them again.

The acquisition case starts every group at start phases where release 1.0
falsely locks (python3 model/lock_survey.py --release 1.0), with loop, LMS
and gain control on and the registers of config.hex. Groups 0 to 3 run lock
survey seeds {seeds}. Word numbers are lines of adcN.hex, which hold
{words} words.

start-up
  Variant k accepted words k, k+1 and on, as in the other cases, and
  variant {start_variant} is lock survey start {starts} in groups 0 to 3. The
  converter of group {converter_group} is held in reset from word {converter_assert} to
  word {converter_release}, and the words from {resumed} on follow.

loop closing
  Every converter is held in reset from word {hold}, across a core reset,
  with CONTROL = 0x{open:X} (loop open, velocity feedback on), and released at
  word {release}, so that variant {loop_variant} starts from the reset state at word
  {loop_first_word}. Each converter clock then stands still after each of these
  rising edges while CONTROL is written:

    {stop}   CONTROL = 0x{closed:X} closes the loop
    {velocity_stop}   after the step, GROUP_FREQ_N and GROUP_SKEW_N are read and
           CONTROL = 0x{feedback_off:X} turns the feedback off
    {counted_open}   CONTROL = 0x{open_off:X} opens the loop, with windows without lock
           counted
    {counted_close}   CONTROL = 0x{feedback_off:X} closes it again, 10 windows before the
           next step
    {locked_open}   CONTROL = 0x{open_off:X} opens the loop of groups that have locked
    {locked_close}   CONTROL = 0x{feedback_off:X} closes it, and the groups step again
           10 windows later

  No group locks before the feedback is turned off, so the head values
  read 0 there. Words {fade_start} to {fade_end} carry noise as the burst
  below does, so that no group locks again before it steps. A core reset
  from word {core_reset} falls in mid-acquisition.

restart
  Variant k starts from the reset state at word {restart} + k, and variant 2
  is lock survey start {restart_starts} in groups 0 to 3. Words {burst_start} to {burst_end}
  carry Gaussian noise of {burst_noise:g} LSB on every sample, a burst that unlocks
  every group for more than 10 windows after it has locked.

The generator checks that each start falsely locks in release 1.0 and that
in release 1.1 the group takes the false-lock step and then locks before its
part of the run ends or the burst begins. In loop closing it checks that
every group steps once, 10 windows after the loop closed, and does not lock
before the loop opens again, and that every group steps exactly 10 windows
after the loop closed in the fade. For every candidate, at least
{counted_least} groups must step exactly 10 windows after the loop closed
again with windows counted, and at least {locked_least} must have locked
before the loop opened in front of the fade.

Files, one hex number per line
  adcN.hex, config.hex
               as tests/cases/README.txt describes
  schedule.hex start variant, converter group, its reset and release words,
               first converter candidate, hold word, release word, loop
               variant, first stop word, first loop candidate, CONTROL
               open, CONTROL closed, core reset word, restart word, first
               burst word, burst length in words, feedback stop word, CONTROL
               with the feedback off, the stop words that open and close
               the loop with windows counted, the stop words that open and
               close it after lock, CONTROL open with the feedback off,
               first fade word, fade length in words
  sym_gN.hex, count_gN.hex
               start-up streams, variant k
  symC_g{converter_group}.hex, countC_g{converter_group}.hex
               group {converter_group} in start-up at variant {start_variant}: candidate j took its
               last word before the converter reset at word {converter_first} + j
  symL_gN.hex, countL_gN.hex
               loop closing at variant {loop_variant}: candidate j closes the loop for the
               events from position {loop_first} + j on, where the event of track t
               in the frame of word w is at position 8w + t
  symR_gN.hex, countR_gN.hex
               restart streams, variant k
  registersL_gN.hex
               lines 2j and 2j + 1: GROUP_FREQ_N and GROUP_SKEW_N (8 digits)
               at the feedback stop in loop closing, candidate j
  lock_gN.hex, lockC_g{converter_group}.hex, lockL_gN.hex, lockR_gN.hex
               line v*{window_lines} + w is lock window w of variant or candidate v:
               the word (4 digits) whose frame held its 256th event, then the
               lock flag after it (1 digit); unused lines are FFFF0
  start_gN.hex, startC_g{converter_group}.hex, startL_gN.hex, startR_gN.hex
               line v: seed (2 digits), stimulus start (2 digits), 1 if that
               start falsely locks in release 1.0 (the lock survey's test,
               with the loop closing as in the case for set L), the
               false-lock steps in its part of the run, and the word of the
               first lock (4 digits, FFFF for none)
"""


if __name__ == "__main__":
    sys.exit(main())
