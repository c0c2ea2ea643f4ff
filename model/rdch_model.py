"""Partition reference model"""

from collections import deque
from dataclasses import dataclass, field
from operator import add, mul

TRACKS = 8
N0 = 104858
LOOP_CYCLES = 17
FRAME_STEP = 8 * N0
PHASE_MASK = (1 << 24) - 1
MAIN_GAIN = 16384
UNIT_GAIN = 4096
LOCK_WINDOW = 256
LOCK_MISSES = 16

# False-lock recovery of release 1.1: until the first lock window with lock
# since reset or since the loop was last open, after HOP_WINDOWS lock windows
# in a row without lock, with the loop closed, the head phase steps by half a
# symbol (bit 19 of theta flips) and the skew integrator clears, and the
# frequency and skew rate integrators too unless the velocity feedback is on.
# Release 1.0 has no such step (LoopConfig.hop_windows = 0).
HOP_WINDOWS = 10
HOP_BIT = 1 << 19


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def sign8(value):
    return value - 256 if value & 0x80 else value


def fraction(phi):
    q = (phi >> 10) & 0x3FF
    return q + (q >> 2)


def farrow(history, position):
    window = 1 if position >= 1024 else 0
    d = (position - 1024 * window) >> 2
    a, b, c, dd = history[window:window + 4]

    # Lagrange coefficients, scaled by 6
    c0 = 6 * b
    c1 = -2 * a - 3 * b + 6 * c - dd
    c2 = 3 * a - 6 * b + 3 * c
    c3 = -a + 3 * b - 3 * c + dd

    # Horner steps
    h2 = c2 + ((c3 * d) >> 8)
    h1 = c1 + ((h2 * d) >> 8)
    h0 = c0 + ((h1 * d) >> 8)
    return sat(h0 >> 1, 10)


def main_tap(taps):
    return 2 * (taps // 4)


def reset_coefficients(taps):
    coefficients = [0] * taps
    coefficients[main_tap(taps)] = MAIN_GAIN
    return coefficients


@dataclass
class LoopConfig:
    loop: bool = False
    lms: bool = False
    gain: bool = False
    velocity: bool = False
    kp: int = 4
    ki: int = 10
    ks: int = 7
    kr: int = 10
    ko: int = 9
    lms_shift: int = 7
    agc_shift: int = 3
    target: int = 64
    eq_taps: int = 8
    # The design rounds the LMS update and holds the main tap and both its
    # neighbours. The other settings exist only to show why: free_taps lets
    # every tap adapt, round_lms off floors the update, which pulls every tap
    # down by half a step per event, and hold_neighbours off lets the pair
    # share one update, whose common value trades gain with the gain control.
    free_taps: bool = False
    round_lms: bool = True
    hold_neighbours: bool = True
    # Lock windows in a row without lock before the false-lock step; 0 (release
    # 1.0) never steps, HOP_WINDOWS is release 1.1's fixed count
    hop_windows: int = 0
    coefficients: list = field(default=None)

    def control(self):
        return (int(self.loop) | int(self.lms) << 1 | int(self.gain) << 2
                | int(self.velocity) << 3)

    def loop_shift(self):
        return self.kp | self.ki << 8 | self.ks << 16 | self.kr << 24

    def step(self):
        return (self.ko | self.lms_shift << 8 | self.agc_shift << 16
                | self.target << 24)


class Partition:
    def __init__(self, config, trace=False):
        self.config = config
        self.trace = [] if trace else None
        self.phases = [] if trace else None
        self.reset()

    def reset(self):
        config = self.config
        taps = config.eq_taps

        # Group registers
        self.theta = 0
        self.freq = 0
        self.skew = 0
        self.skew_rate = 0
        self.offset = [0] * TRACKS

        # Per-track state
        self.history = [[0] * 5 for _ in range(TRACKS)]
        self.integer = [0] * TRACKS
        self.line = [[0] * taps for _ in range(TRACKS)]
        if config.coefficients is None:
            self.coefficients = [reset_coefficients(taps) for _ in range(TRACKS)]
        else:
            self.coefficients = [list(row) for row in config.coefficients]
        self.pending = [deque() for _ in range(TRACKS)]
        self.gain = [UNIT_GAIN] * TRACKS
        self.y_prev = [0] * TRACKS
        self.a_prev = [0] * TRACKS

        # Corrections of the last 15 slots, oldest first
        self.corrections = deque([None] * (LOOP_CYCLES - 1))

        # Lock window
        self.window_events = 0
        self.window_misses = 0
        self.locked = False
        self.unlocked_windows = 0
        self.acquired = False
        self.hops = 0

        self.frame = 0
        self.events = 0

    def run(self, words, head_velocity=None):
        """Each track's eq_data values for these words, in event order.

        head_velocity(cycle) gives (vel_head_freq, vel_head_skew) as the
        accumulators see them in that run cycle, and counts only with the
        velocity feedback enabled.
        """
        streams = [[] for _ in range(TRACKS)]
        for word in words:
            self.step_frame(word, streams, head_velocity)
        return streams

    def step_frame(self, word, streams, head_velocity=None):
        config = self.config
        frame = self.frame
        taps = config.eq_taps
        main = main_tap(taps)
        target = config.target

        for track in range(TRACKS):
            start = 8 * frame + track
            position = 2 * track - 7

            # Shift in the new sample
            history = self.history[track]
            history.insert(0, sign8((word >> (8 * track)) & 0xFF))
            history.pop()

            # Phase from the registers two cycles before S0
            phi = (self.theta + self.skew * position + self.offset[track]) & PHASE_MASK
            if self.phases is not None:
                self.phases.append(phi)
            integer = phi >> 20
            event = integer != self.integer[track]
            self.integer[track] = integer

            # Write back LMS updates due by this frame
            pending = self.pending[track]
            coefficients = self.coefficients[track]
            while pending and pending[0][0] + 2 <= frame:
                update = pending.popleft()[1]
                coefficients[:] = map(add, coefficients, update)
                if max(coefficients) > 32767 or min(coefficients) < -32768:
                    coefficients[:] = [sat(value, 16) for value in coefficients]

            correction = None
            if event:
                correction = self.event(track, frame, phi, history, streams,
                                        taps, main, target, position)
            self.corrections.append(correction)

            # Advance the group registers through cycle start - 2
            applied = self.corrections.popleft()
            if start >= 2:
                self.advance(start - 2, applied, head_velocity)

        self.frame = frame + 1

    def event(self, track, frame, phi, history, streams, taps, main, target, position):
        config = self.config

        # Interpolants
        u = fraction(phi)
        z_on = farrow(history, u)
        z_half = farrow(history, u + 640)

        # Equalizer
        line = self.line[track]
        line[2:] = line[:taps - 2]
        line[0] = z_on
        line[1] = z_half
        coefficients = self.coefficients[track]
        y_eq = sat(sum(map(mul, coefficients, line)) >> 14, 10)

        # Gain and slicer
        gain = self.gain[track]
        y_g = sat((y_eq * gain) >> 12, 10)
        if 2 * y_g > target:
            a = 1
        elif 2 * y_g < -target:
            a = -1
        else:
            a = 0
        err = y_g - a * target

        # Mueller-Muller error
        e = self.y_prev[track] * a - y_g * self.a_prev[track]
        self.y_prev[track] = y_g
        self.a_prev[track] = a

        # Gain update for the next frame
        if config.gain and a != 0:
            step = ((target - abs(y_g)) * 16) >> config.agc_shift
            self.gain[track] = min(max(gain + step, 0), 65535)

        # LMS update, written back for frame + 2
        if config.lms:
            shift = config.lms_shift
            if config.round_lms:
                half = 1 << shift >> 1
                update = [(half - err * value) >> shift for value in line]
            else:
                update = [(-(err * value)) >> shift for value in line]
            if not config.free_taps:
                if config.hold_neighbours:
                    pair = 0
                elif config.round_lms:
                    pair = -((err * (line[main - 1] + line[main + 1]) + (1 << shift)) >> (shift + 1))
                else:
                    pair = (update[main - 1] + update[main + 1]) >> 1
                update[main] = 0
                update[main - 1] = pair
                update[main + 1] = pair
            self.pending[track].append((frame, update))

        # An open loop clears the count and arms the step again
        if not config.loop:
            self.unlocked_windows = 0
            self.acquired = False

        # Lock window
        hop = False
        self.window_events += 1
        if 4 * abs(err) > target:
            self.window_misses += 1
        if self.window_events == LOCK_WINDOW:
            self.locked = self.window_misses < LOCK_MISSES
            self.window_events = 0
            self.window_misses = 0

            # False-lock step, counted only with the loop closed and before the first lock
            if config.loop and config.hop_windows:
                if self.locked:
                    self.unlocked_windows = 0
                    self.acquired = True
                elif self.acquired:
                    pass
                elif self.unlocked_windows == config.hop_windows - 1:
                    self.unlocked_windows = 0
                    self.hops += 1
                    hop = True
                else:
                    self.unlocked_windows += 1

        streams[track].append(sat(y_g, 8))
        self.events += 1

        if self.trace is not None:
            self.trace.append({
                "frame": frame, "track": track, "phi": phi, "u": u,
                "z_on": z_on, "z_half": z_half, "y_eq": y_eq, "y_g": y_g,
                "a": a, "err": err, "e": e, "theta": self.theta,
                "freq": self.freq, "skew": self.skew,
                "skew_rate": self.skew_rate, "offset": self.offset[track],
                "gain": gain, "coefficients": list(coefficients),
            })

        if not config.loop:
            return None
        return (track, (e * 1024) >> config.kp, (e * 1024) >> config.ki,
                (e * position * 1024) >> config.ks,
                (e * position * 1024) >> config.kr, (e * 1024) >> config.ko, hop)

    def advance(self, cycle, correction, head_velocity):
        if self.config.velocity and head_velocity is not None:
            freq_select, rate_select = head_velocity(cycle)
        elif self.config.velocity:
            freq_select, rate_select = 0, 0
        else:
            freq_select, rate_select = self.freq, self.skew_rate

        # The frame step lands at the end of slot 5, between the phase reads
        # of track 7 and of track 0, so all tracks of a frame see one step.
        if cycle % 8 == 5:
            theta_step = FRAME_STEP + (freq_select >> 1)
            skew_step = rate_select >> 1
        else:
            theta_step = 0
            skew_step = 0

        if correction is None:
            self.theta = (self.theta + theta_step) & PHASE_MASK
            if skew_step:
                self.skew = sat(self.skew + skew_step, 20)
            return

        track, d_theta, d_freq, d_skew, d_rate, d_offset, hop = correction
        self.theta = (self.theta + theta_step + d_theta) & PHASE_MASK
        self.freq = sat(self.freq + d_freq, 20)
        self.skew = sat(self.skew + skew_step + d_skew, 20)
        self.skew_rate = sat(self.skew_rate + d_rate, 16)
        self.offset[track] = sat(self.offset[track] + d_offset, 16)

        # The false-lock step lands with the correction of the event that
        # closed the window: half a symbol on the head phase, the integer
        # symbol count kept, and the integrators cleared. With the velocity
        # feedback on, F and R do not steer the phase and keep their values.
        if hop:
            self.theta ^= HOP_BIT
            self.skew = 0
            if not self.config.velocity:
                self.freq = 0
                self.skew_rate = 0

