#!/usr/bin/env python3
"""Kinabalu-RSSE test case generator"""

import argparse
import math
import random
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rsse_model as model  # noqa: E402

TAIL_LEN = 10
TAP_COUNT = TAIL_LEN + 2


def round_half_up(value):
    return math.floor(value + 0.5)


def saturate(value, low=-128, high=127):
    return max(low, min(high, value))


def channel_profile(seed, main, second, tail, decay, rotation, spread, floor=2.0):
    """Minimum-phase FTN-like profile: dominant h(0), strong h(1), decaying tail."""
    rng = random.Random(seed)
    taps = []
    for j in range(TAP_COUNT):
        if j == 0:
            magnitude, angle = main, rotation
        elif j == 1:
            magnitude, angle = second, rotation + (rng.random() - 0.5) * spread
        else:
            # Keep a floor on the deep taps so that every tap group carries
            # nonzero values into the metric.
            magnitude = max(tail * decay ** (j - 2), floor) * (-1) ** j
            angle = rotation + (rng.random() - 0.5) * 2 * spread
        taps.append((round_half_up(magnitude * math.cos(angle)),
                     round_half_up(magnitude * math.sin(angle))))
    return taps


def largest_zero(taps):
    return max(abs(numpy.roots([complex(real, imag) for real, imag in taps])))


def energy(taps):
    return sum(real * real + imag * imag for real, imag in taps)


class Gaussian:
    """Box-Muller from random() alone, so the sequence is fixed across Python versions."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.spare = None

    def __call__(self):
        if self.spare is not None:
            value, self.spare = self.spare, None
            return value
        radius = math.sqrt(-2.0 * math.log(1.0 - self.rng.random()))
        angle = 2.0 * math.pi * self.rng.random()
        self.spare = radius * math.sin(angle)
        return radius * math.cos(angle)


def random_symbols(seed, count):
    rng = random.Random(seed)
    return [int(rng.random() * 4) for _ in range(count)]


def received_samples(symbols, tap_sets, switch_sample, snr_db, seed):
    """Channel output of each sample, with the tap set switched at switch_sample."""
    noise = Gaussian(seed)
    sigma = 0.0
    if snr_db is not None:
        sigma = math.sqrt(energy(tap_sets[0]) / 10 ** (snr_db / 10))
    history = [0] * (TAP_COUNT - 1) + list(symbols)
    samples = []
    for k in range(len(symbols)):
        taps = tap_sets[1] if switch_sample is not None and k >= switch_sample else tap_sets[0]
        real = 0
        imag = 0
        for j, tap in enumerate(taps):
            product = model.tap_times_symbol(tap, history[TAP_COUNT - 1 + k - j])
            real += product[0]
            imag += product[1]
        noisy_real = noisy_imag = 0.0
        if snr_db is not None:
            noisy_real = sigma * noise()
            noisy_imag = sigma * noise()
        samples.append((saturate(round_half_up(real + noisy_real)),
                        saturate(round_half_up(imag + noisy_imag))))
    return samples


def pack_sample(sample):
    return (sample[1] & 0xFF) << 8 | (sample[0] & 0xFF)


class Stream:
    """Valid and frame pattern of a case, built cycle by cycle."""

    def __init__(self, phase, seed):
        self.phase = phase
        self.rng = random.Random(seed)
        self.valid = []
        self.frame = []
        self.stray_frames = set()

    @property
    def cycle(self):
        return len(self.valid)

    @property
    def slot(self):
        return self.phase + self.cycle

    @property
    def samples(self):
        return sum(self.valid)

    def take(self, count=1, frame_every=None, frame_chance=0.0):
        for _ in range(count):
            frame = 0
            if frame_every and self.samples % frame_every == 0:
                frame = 1
            if frame_chance and self.rng.random() < frame_chance:
                frame = 1
            self.valid.append(1)
            self.frame.append(frame)

    def gap(self, count):
        self.valid.extend([0] * count)
        self.frame.extend([0] * count)

    def until_slot(self, position, **options):
        """Take samples until the next slot at this position of a window."""
        while self.slot % model.WINDOW != position:
            self.take(**options)


def build_case(name, stream, tap_set0, tap_set1=None, apply_mode=model.APPLY_NONE,
               apply_cycle=0, snr_db=None, seed=0, symbols=None, garbage=False, version=1):
    count = stream.samples
    if symbols is None:
        symbols = random_symbols(seed + 1, count)
    symbols = symbols[:count]
    sets = [tap_set0.taps, (tap_set1 or tap_set0).taps]
    stopped = apply_mode in model.STOPPED_APPLIES

    # An apply with the stream stopped starts a second stream, whose channel
    # starts afresh like the trellis does.
    if stopped:
        first = sum(stream.valid[:apply_cycle])
        samples = (received_samples(symbols[:first], [sets[0]] * 2, None, snr_db, seed + 2) +
                   received_samples(symbols[first:], [sets[1]] * 2, None, snr_db, seed + 4))
    else:
        cycles = [(v, f, 0) for v, f in zip(stream.valid, stream.frame)]
        apply_sample, _ = model.find_apply(cycles, apply_mode, apply_cycle)
        switch = apply_sample + 3 if apply_sample is not None else None
        samples = received_samples(symbols, sets, switch, snr_db, seed + 2)

    # Invalid cycles carry junk data and a stray frame bit where asked, since
    # both must be ignored without sym_valid.
    junk = random.Random(seed + 3)
    cycles = []
    sample_iter = iter(samples)
    for cycle, (valid, frame) in enumerate(zip(stream.valid, stream.frame)):
        if valid:
            cycles.append((1, frame, pack_sample(next(sample_iter))))
        else:
            data = int(junk.random() * 65536) if garbage else 0
            stray = 1 if cycle in stream.stray_frames else 0
            cycles.append((0, stray, data))

    if stopped:
        result = model.simulate_stopped(cycles, stream.phase, tap_set0, tap_set1, apply_cycle,
                                        version)
    else:
        result = model.simulate(cycles, stream.phase, tap_set0, tap_set1, apply_mode,
                                apply_cycle, version)
    return {
        "name": name,
        "version": version,
        "cycles": cycles,
        "phase": stream.phase,
        "tap_set0": tap_set0,
        "tap_set1": tap_set1,
        "apply_mode": apply_mode,
        "apply_cycle": apply_cycle,
        "symbols": symbols,
        "samples": samples,
        "result": result,
    }


def metric_spread(samples, tap_set):
    """Best-to-second metric difference after each sample, shifted."""
    trellis = model.Trellis(tap_set.tail_len)
    spreads = []
    for sample in samples:
        trellis.step(sample, tap_set)
        order = model.metric_order(trellis.metrics)
        spreads.append(model.metric_difference(trellis.metrics[order[0]],
                                               trellis.metrics[order[1]],
                                               tap_set.shift))
    return spreads


# Channel profiles

PROFILE_A = channel_profile(11, 46, 28, 10, 0.82, 0.35, 0.9)
PROFILE_B = channel_profile(27, 42, 30, 11, 0.80, -0.9, 1.1)
PROFILE_C = channel_profile(13, 48, 22, 9, 0.85, 2.2, 0.7)
PROFILE_NULL = [(44, 12), (44, 12), (3, 1), (3, 1), (2, 1), (2, 1), (2, 0), (1, 1), (1, 1),
                (1, 0), (1, 0), (1, 1), (1, 0), (1, 0), (1, 1), (1, 0), (1, 0), (1, 1)][:TAP_COUNT]
PROFILE_STRESS = [(-128, 127), (127, -128)] + [
    (127 - 2 * j, 127 - j % 5) for j in range(2, TAP_COUNT)]


# Cases

def case_workload():
    stream = Stream(phase=37, seed=100)
    stream.take(3584, frame_every=512)
    return build_case("workload", stream, model.TapSet(PROFILE_A, 3), snr_db=11, seed=100)


def case_gaps():
    seed = 200
    tap_set = model.TapSet(PROFILE_B, 2)
    snr_db = 10
    symbols = random_symbols(seed + 1, 4000)
    samples = received_samples(symbols, [tap_set.taps, tap_set.taps], None, snr_db, seed + 2)
    spreads = metric_spread(samples, tap_set)

    # Put the long gap after the sample of the nearest tie in a middle stretch.
    middle = range(1000, 1400)
    tie = min(middle, key=lambda k: (spreads[k] == 0, spreads[k]))

    stream = Stream(phase=5, seed=seed)
    boundary = 0
    long_gap_done = False
    while stream.cycle < 2600:
        if stream.samples == tie + 1 and not long_gap_done:
            stream.gap(150)
            long_gap_done = True
            continue
        position = stream.slot % model.WINDOW
        if position == 63:
            boundary += 1
            if boundary % 3 != 1:
                stream.gap(1)
                continue
        if position == 0 and boundary % 3 != 2 and stream.rng.random() < 0.7:
            stream.gap(1)
            continue
        if stream.rng.random() < 0.04:
            length = 1 + int(stream.rng.random() * 8)
            if stream.rng.random() < 0.3:
                stream.stray_frames.add(stream.cycle)
            stream.gap(length)
            continue
        stream.take(frame_chance=1 / 150)
    case = build_case("gaps", stream, tap_set, snr_db=snr_db, seed=seed, symbols=symbols,
                      garbage=True)
    case["long_gap_sample"] = tie
    return case


def case_apply_frame():
    apply_cycle = 1000
    stream = Stream(phase=63, seed=300)
    markers = {0, 250, 500, 750, apply_cycle + 21, 1400, 1800}
    while stream.cycle < 2200:
        # An invalid cycle after X carries a stray frame bit, which must
        # not take the apply.
        if stream.cycle == apply_cycle + 5:
            stream.stray_frames.add(stream.cycle)
            stream.gap(1)
            continue
        frame = 1 if stream.cycle in markers else 0
        stream.valid.append(1)
        stream.frame.append(frame)
    return build_case("apply_frame", stream, model.TapSet(PROFILE_A, 3),
                      model.TapSet(PROFILE_B, 1), model.APPLY_AT_FRAME, apply_cycle,
                      snr_db=9, seed=300)


def case_apply_once():
    apply_cycle = 1100
    stream = Stream(phase=20, seed=400)
    while stream.cycle < apply_cycle - 48:
        if stream.rng.random() < 0.03:
            stream.gap(1 + int(stream.rng.random() * 4))
        else:
            stream.take(frame_every=256)
    stream.gap(apply_cycle - stream.cycle)

    # Samples m to m + 3 with gaps between m and m + 1 and before m + 3
    stream.take()
    stream.gap(1)
    stream.take(2)
    stream.gap(2)
    stream.take()
    while stream.cycle < 2200:
        if stream.rng.random() < 0.03:
            stream.gap(1 + int(stream.rng.random() * 4))
        else:
            stream.take(frame_every=256)
    return build_case("apply_once", stream, model.TapSet(PROFILE_A, 2),
                      model.TapSet(PROFILE_C, 4), model.APPLY_AT_ONCE, apply_cycle,
                      snr_db=9, seed=400)


def case_gap_before():
    stream = Stream(phase=51, seed=500)
    stream.take(100, frame_every=400)

    # A sample followed by 30 invalid cycles, at several places in a window
    for position in (63, 0, 20, 50):
        stream.until_slot(position, frame_every=400)
        stream.take()
        stream.gap(30)
        stream.take(40)

    # An isolated sample between two gaps
    stream.gap(30)
    stream.take()
    stream.gap(30)
    stream.take(70)

    # The last sample of a window, then a gap leaving 14 steps in the next
    stream.until_slot(63)
    stream.take()
    stream.gap(50)
    stream.take(100)

    # A gap after every sample, starting on either parity of the slot
    for _ in range(160):
        stream.take()
        stream.gap(1)
    stream.take(33)
    for _ in range(160):
        stream.take()
        stream.gap(1)
    stream.take(60, frame_every=400)

    # The last slot of a window left empty, and a run of single gaps near it
    for _ in range(6):
        stream.until_slot(63, frame_every=400)
        stream.gap(1)
        stream.take(3)
        stream.gap(1)
    while stream.cycle < 2400:
        stream.take(frame_every=400)
    return build_case("gap_before", stream, model.TapSet(PROFILE_C, 2), snr_db=8, seed=500)


def case_low_snr():
    stream = Stream(phase=0, seed=600)
    while stream.cycle < 2000:
        if stream.rng.random() < 0.01:
            stream.gap(1 + int(stream.rng.random() * 8))
        else:
            stream.take(frame_every=400)
    return build_case("low_snr", stream, model.TapSet(PROFILE_B, 0), snr_db=6, seed=600)


def high_snr_case(name, llr_sm=0, version=1):
    stream = Stream(phase=44, seed=700)
    while stream.cycle < 2000:
        if stream.rng.random() < 0.01:
            stream.gap(1 + int(stream.rng.random() * 8))
        else:
            stream.take(frame_every=400)
    return build_case(name, stream, model.TapSet(PROFILE_C, 5, llr_sm), snr_db=22, seed=700,
                      version=version)


def case_high_snr():
    return high_snr_case("high_snr")


def case_saturation():
    # Full-scale taps that add in phase over the tail drive the error terms
    # near their limit and about one branch metric in six into saturation.
    stream = Stream(phase=12, seed=800)
    while stream.cycle < 1200:
        if stream.rng.random() < 0.02:
            stream.gap(1 + int(stream.rng.random() * 3))
        else:
            stream.take(frame_every=300)
    rng = random.Random(801)
    symbols = []
    while len(symbols) < stream.samples:
        code = int(rng.random() * 4)
        symbols.extend([code] * (1 + int(rng.random() * 40)))
    return build_case("saturation", stream, model.TapSet(PROFILE_STRESS, 6), snr_db=15,
                      seed=800, symbols=symbols)


def case_long_events():
    # With h(1) = h(0) and a smooth tail, an alternating run and its
    # inverse differ only at the run's ends, so survivors stay apart for
    # more than 24 steps and the oldest listed competitor sets some LLRs.
    stream = Stream(phase=29, seed=900)
    while stream.cycle < 2000:
        if stream.rng.random() < 0.01:
            stream.gap(1 + int(stream.rng.random() * 4))
        else:
            stream.take(frame_every=500)
    rng = random.Random(901)
    symbols = []
    while len(symbols) < stream.samples:
        symbols.extend(int(rng.random() * 4) for _ in range(20))
        first = int(rng.random() * 4)
        symbols.extend([first, first ^ 3] * (15 + int(rng.random() * 20)))
    return build_case("long_events", stream, model.TapSet(PROFILE_NULL, 3), snr_db=12,
                      seed=900, symbols=symbols)


def case_sparse_ends():
    # A traceback pass drops its window-end competitor after 24 steps, so the
    # second state and its seed reach the decoded window only through a merge
    # window with fewer than 24 samples. Every other window here holds 0 to 3
    # samples, and the window after it starts with samples, which move the
    # metric order between the window end and the start of the pass.
    stream = Stream(phase=0, seed=1500)
    for _ in range(48):
        stream.take(64, frame_chance=1 / 200)
        count = int(stream.rng.random() * 4)
        places = sorted(stream.rng.sample(range(64), count))
        for slot in range(64):
            if slot in places:
                stream.take()
            else:
                stream.gap(1)
    stream.take(64)
    return build_case("sparse_ends", stream, model.TapSet(PROFILE_B, 3), snr_db=10, seed=1500,
                      garbage=True)


# Revision 2 cases

def case_r2_sign_magnitude():
    # Low SNR spreads the magnitudes over the whole range, and gaps with
    # stray frame bits leave empty slots that must stay 0.
    stream = Stream(phase=9, seed=1000)
    while stream.cycle < 2000:
        if stream.rng.random() < 0.02:
            if stream.rng.random() < 0.3:
                stream.stray_frames.add(stream.cycle)
            stream.gap(1 + int(stream.rng.random() * 8))
        else:
            stream.take(frame_every=300)
    return build_case("r2_sign_magnitude", stream, model.TapSet(PROFILE_B, 1, llr_sm=1),
                      snr_db=6, seed=1000, garbage=True, version=2)


def case_r2_high_snr_sm():
    return high_snr_case("r2_high_snr_sm", llr_sm=1, version=2)


def case_r2_frame_running():
    apply_cycle = 900
    stream = Stream(phase=30, seed=1100)
    markers = {0, 300, 600, apply_cycle + 17, 1300, 1600}
    while stream.cycle < 1900:
        frame = 1 if stream.cycle in markers else 0
        stream.valid.append(1)
        stream.frame.append(frame)
    return build_case("r2_frame_running", stream, model.TapSet(PROFILE_C, 2, llr_sm=0),
                      model.TapSet(PROFILE_A, 3, llr_sm=1), model.APPLY_AT_FRAME, apply_cycle,
                      snr_db=8, seed=1100, version=2)


def case_r2_once_running():
    apply_cycle = 1000
    stream = Stream(phase=58, seed=1200)
    while stream.cycle < apply_cycle - 48:
        if stream.rng.random() < 0.02:
            stream.gap(1 + int(stream.rng.random() * 4))
        else:
            stream.take(frame_every=256)
    stream.gap(apply_cycle - stream.cycle)
    while stream.cycle < 2000:
        if stream.rng.random() < 0.02:
            stream.gap(1 + int(stream.rng.random() * 4))
        else:
            stream.take(frame_every=256)
    return build_case("r2_once_running", stream, model.TapSet(PROFILE_B, 2, llr_sm=1),
                      model.TapSet(PROFILE_C, 4, llr_sm=0), model.APPLY_AT_ONCE, apply_cycle,
                      snr_db=8, seed=1200, version=2)


def stopped_stream(seed, phase, restart_cycle, length):
    stream = Stream(phase=phase, seed=seed)
    while stream.cycle < length:
        if stream.cycle == restart_cycle:
            stream.take(frame_every=200)
        elif stream.rng.random() < 0.02:
            stream.gap(1 + int(stream.rng.random() * 4))
        else:
            stream.take(frame_every=200)
    return stream


def case_r2_frame_stopped():
    restart_cycle = 1100
    stream = stopped_stream(1300, 17, restart_cycle, 2000)
    return build_case("r2_frame_stopped", stream, model.TapSet(PROFILE_A, 3, llr_sm=0),
                      model.TapSet(PROFILE_B, 1, llr_sm=1), model.APPLY_STOPPED_FRAME,
                      restart_cycle, snr_db=8, seed=1300, version=2)


def case_r2_once_stopped():
    restart_cycle = 1000
    stream = stopped_stream(1400, 40, restart_cycle, 1900)
    return build_case("r2_once_stopped", stream, model.TapSet(PROFILE_C, 2, llr_sm=1),
                      model.TapSet(PROFILE_A, 2, llr_sm=0), model.APPLY_STOPPED_ONCE,
                      restart_cycle, snr_db=8, seed=1400, version=2)


# Stop cases

STOP_DELAYS = [0, 1, 63, 64, 65, 127, 128, 129]


def stop_case(name, last_position, delay, apply_cycle=None, llr_sm=None, seed=1500):
    """A stream stopped delay empty cycles after its last sample, which falls on this
    position of a window. The last symbol is (-1, -1), so a pair decided from a
    state that the samples do not support shows as a sign change."""
    stream = Stream(phase=(seed // 100) % model.WINDOW, seed=seed)
    while stream.cycle < 200:
        if stream.rng.random() < 0.03:
            if stream.rng.random() < 0.3:
                stream.stray_frames.add(stream.cycle)
            stream.gap(1 + int(stream.rng.random() * 4))
        elif apply_cycle is not None and stream.cycle >= apply_cycle - 48:
            stream.take()
        else:
            stream.take(frame_every=60)
    stream.until_slot(last_position)
    stream.take()
    stream.gap(delay)
    symbols = random_symbols(seed + 1, stream.samples)
    symbols[-1] = 3
    version = 1 if llr_sm is None else 2
    tap_set0 = model.TapSet(PROFILE_A, 3, llr_sm or 0)
    tap_set1 = model.TapSet(PROFILE_B, 1, llr_sm or 0)
    if apply_cycle is None:
        return build_case(name, stream, tap_set0, snr_db=10, seed=seed, symbols=symbols,
                          garbage=True, version=version)
    return build_case(name, stream, tap_set0, tap_set1, model.APPLY_AT_FRAME, apply_cycle,
                      snr_db=10, seed=seed, symbols=symbols, garbage=True, version=version)


def stop_at_window_end(delay):
    def make():
        return stop_case(f"stop_{delay}", 63, delay, seed=1500 + 7 * delay)
    make.__name__ = f"case_stop_{delay}"
    return make


def case_stop_front_62():
    return stop_case("stop_front_62", 0, 62, seed=1600)


def case_stop_front_63():
    return stop_case("stop_front_63", 0, 63, seed=1700)


def case_stop_apply():
    # The apply waits for a marker that never comes, so the stop takes it.
    return stop_case("stop_apply", 40, 2, apply_cycle=120, seed=1800)


def case_r2_stop_0():
    return stop_case("r2_stop_0", 63, 0, llr_sm=1, seed=1900)


def case_r2_stop_63():
    return stop_case("r2_stop_63", 63, 63, llr_sm=1, seed=2000)


STOP_CASES = ([stop_at_window_end(delay) for delay in STOP_DELAYS] +
              [case_stop_front_62, case_stop_front_63, case_stop_apply, case_r2_stop_0,
               case_r2_stop_63])


# Restart cases

def restart_case(name, last_position, delay, distance, seed):
    """A stream stopped delay empty cycles after its last sample, on this position of
    a window, and restarted distance cycles after the stop with a sample at once.
    Each stream has a channel of its own, which starts afresh like the trellis."""
    stream = Stream(phase=(seed // 100) % model.WINDOW, seed=seed)
    while stream.cycle < 200:
        if stream.rng.random() < 0.03:
            stream.gap(1 + int(stream.rng.random() * 4))
        else:
            stream.take(frame_every=60)
    stream.until_slot(last_position)
    stream.take()
    stream.gap(delay)
    stop = stream.cycle
    stream.gap(distance)
    restart = stream.cycle
    first_count = stream.samples
    stream.take()
    while stream.cycle < restart + 200:
        if stream.rng.random() < 0.03:
            stream.gap(1 + int(stream.rng.random() * 4))
        else:
            stream.take(frame_every=60)

    symbols = random_symbols(seed + 1, stream.samples)
    symbols[first_count - 1] = 3
    tap_set = model.TapSet(PROFILE_A, 3)
    samples = (received_samples(symbols[:first_count], [tap_set.taps] * 2, None, 10, seed + 2) +
               received_samples(symbols[first_count:], [tap_set.taps] * 2, None, 10, seed + 4))
    junk = random.Random(seed + 3)
    sample_iter = iter(samples)
    cycles = []
    for valid, frame in zip(stream.valid, stream.frame):
        if valid:
            cycles.append((1, frame, pack_sample(next(sample_iter))))
        else:
            cycles.append((0, 0, int(junk.random() * 65536)))
    result = model.simulate(cycles, stream.phase, tap_set, stopped=(stop, restart))
    return {
        "name": name,
        "version": 1,
        "cycles": cycles,
        "phase": stream.phase,
        "tap_set0": tap_set,
        "tap_set1": None,
        "apply_mode": model.APPLY_NONE,
        "apply_cycle": 0,
        "symbols": symbols,
        "samples": samples,
        "stopped": (stop, restart),
        "result": result,
    }


def case_restart_front_127():
    return restart_case("restart_front_127", 0, 0, 127, seed=2100)


def case_restart_front_126():
    return restart_case("restart_front_126", 0, 0, 126, seed=2200)


def case_restart_64():
    return restart_case("restart_64", 63, 0, 64, seed=2300)


def case_restart_63():
    return restart_case("restart_63", 63, 0, 63, seed=2400)


def case_restart_mid_77():
    return restart_case("restart_mid_77", 30, 20, 77, seed=2500)


def case_restart_mid_76():
    return restart_case("restart_mid_76", 30, 20, 76, seed=2600)


RESTART_CASES = [case_restart_front_127, case_restart_front_126, case_restart_64,
                 case_restart_63, case_restart_mid_77, case_restart_mid_76]


CASES = [case_workload, case_gaps, case_apply_frame, case_apply_once, case_gap_before,
         case_low_snr, case_high_snr, case_saturation, case_long_events, case_sparse_ends,
         case_r2_sign_magnitude, case_r2_high_snr_sm, case_r2_frame_running,
         case_r2_once_running, case_r2_frame_stopped, case_r2_once_stopped] + STOP_CASES + \
    RESTART_CASES


def symbol_errors(case):
    result = case["result"]
    decided = [sample["state"] for sample in result.samples]
    return sum(1 for a, b in zip(decided, case["symbols"]) if a != b)


def magnitude_histogram(result):
    histogram = [0] * 16
    for sample in result.samples:
        for llr in sample["llr"]:
            histogram[(abs(llr) - 1) // 2] += 1
    return histogram


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the Kinabalu-RSSE test cases")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parents[1] / "tests" / "cases"))
    parser.add_argument("--only", nargs="*", help="case names to write")
    parser.add_argument("--primed-stop", action="store_true",
                        help="write the pairs of a stop that primes the window ends, as the RTL"
                             " did before it kept their order (stop cases only)")
    arguments = parser.parse_args(argv)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    for profile in (PROFILE_A, PROFILE_B, PROFILE_C, PROFILE_NULL):
        zero = largest_zero(profile)
        if zero >= 1.0:
            raise SystemExit(f"profile {profile} is not minimum phase (zero at {zero:.3f})")

    for make in CASES:
        name = make.__name__[len("case_"):]
        if arguments.only and name not in arguments.only:
            continue
        if arguments.primed_stop and not name.startswith(model.STOP_PREFIXES):
            continue
        case = make()
        result = case["result"]
        if arguments.primed_stop:
            result = model.simulate(case["cycles"], case["phase"], case["tap_set0"],
                                    case["tap_set1"], case["apply_mode"], case["apply_cycle"],
                                    case["version"], prime_cycle=len(case["cycles"]))
        model.write_case(out / name, case["cycles"], case["phase"], case["tap_set0"],
                         case["tap_set1"], case["apply_mode"], case["apply_cycle"], result,
                         case["version"], case.get("stopped"))
        histogram = magnitude_histogram(result)
        print(f"{name}: {len(case['cycles'])} cycles, {len(result.samples)} samples,"
              f" phase {case['phase']}, symbol errors {symbol_errors(case)},"
              f" apply at sample {result.apply_sample}")
        print(f"  LLR magnitudes 1..31: {histogram}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
