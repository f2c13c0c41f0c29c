#!/usr/bin/env python3
"""Kinabalu-RSSE reference model"""

import argparse
import sys
from pathlib import Path
from types import SimpleNamespace

WINDOW = 64
COMPETITORS = 24
LATENCY = 266
NULL_WORD = 0xFFAA5500
BRANCH_MAX = 4095
DIFFERENCE_MAX = 15
ERROR_LIMIT = 1 << 13

APPLY_NONE = 0
APPLY_AT_FRAME = 1
APPLY_AT_ONCE = 2
APPLY_STOPPED_FRAME = 3
APPLY_STOPPED_ONCE = 4
STOPPED_APPLIES = (APPLY_STOPPED_FRAME, APPLY_STOPPED_ONCE)

VERSIONS = (1, 2)
STOP_PREFIXES = ("stop_", "r2_stop_")
ID_CODE = 0x5253

# Pipeline edges around the decision and output banks
WRITE_DELAY = 4
READ_TO_BANK_WRITE = 3
BANK_READ_TO_OUTPUT = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def symbol_value(code):
    return 1 - 2 * (code & 1), 1 - 2 * ((code >> 1) & 1)


def tap_times_symbol(tap, code):
    real, imag = tap
    x_real, x_imag = symbol_value(code)
    return real * x_real - imag * x_imag, imag * x_real + real * x_imag


def precedes(value_i, i, value_j, j):
    difference = (value_i - value_j) & 0xFFFF
    return difference >= 0x8000 or (value_i == value_j and i < j)


def metric_order(values):
    # Rank each entry by how many others precede it, so the order is the
    # one a pairwise comparator network gives.
    ranks = []
    for i, value in enumerate(values):
        rank = sum(1 for j, other in enumerate(values)
                   if j != i and precedes(other, j, value, i))
        ranks.append(rank)
    if sorted(ranks) != list(range(len(values))):
        raise ValueError(f"metrics {values} have no consistent order")
    return sorted(range(len(values)), key=lambda i: ranks[i])


def metric_difference(first, second, shift):
    return min(((second - first) & 0xFFFF) >> shift, DIFFERENCE_MAX)


def is_null(word):
    # Byte 0 alone tells a null word: a real word never has w(0) = u(0).
    return (word & 3) == ((word >> 2) & 3)


def word_fields(word, state):
    byte = (word >> (8 * state)) & 0xFF
    return byte & 3, (byte >> 2) & 3, byte >> 4


class TapSet:
    def __init__(self, taps, shift, llr_sm=0):
        self.taps = [(int(real), int(imag)) for real, imag in taps]
        self.shift = int(shift)
        self.llr_sm = int(llr_sm)
        if len(self.taps) < 3:
            raise ValueError("a tap set needs h(0), h(1) and a tail")
        for real, imag in self.taps:
            if not (-128 <= real <= 127 and -128 <= imag <= 127):
                raise ValueError(f"tap {(real, imag)} is not 8-bit signed")
        if not 0 <= self.shift <= 15:
            raise ValueError(f"SHIFT {self.shift} is not 4-bit")
        if self.llr_sm not in (0, 1):
            raise ValueError(f"LLR_SM {self.llr_sm} is not one bit")

    @property
    def tail_len(self):
        return len(self.taps) - 2


class Trellis:
    def __init__(self, tail_len):
        self.tail_len = tail_len
        self.metrics = [0] * 4
        # histories[p][j - 1] is the decision x(k - j) of survivor p
        self.histories = [[state] + [0] * tail_len for state in range(4)]

    def branch_metrics(self, sample, tap_set):
        taps = tap_set.taps
        metrics = [[0] * 4 for _ in range(4)]
        for previous in range(4):
            history = self.histories[previous]

            # cancel the tail from this survivor's own history
            tail_real = 0
            tail_imag = 0
            for j in range(2, self.tail_len + 2):
                real, imag = tap_times_symbol(taps[j], history[j - 1])
                tail_real += real
                tail_imag += imag

            h1_real, h1_imag = tap_times_symbol(taps[1], previous)
            for state in range(4):
                h0_real, h0_imag = tap_times_symbol(taps[0], state)
                error_real = sample[0] - h0_real - h1_real - tail_real
                error_imag = sample[1] - h0_imag - h1_imag - tail_imag
                if abs(error_real) >= ERROR_LIMIT or abs(error_imag) >= ERROR_LIMIT:
                    raise ValueError("error term exceeds 14 bits")
                metrics[previous][state] = min(abs(error_real) + abs(error_imag),
                                               BRANCH_MAX)
        return metrics

    def step(self, sample, tap_set):
        branch = self.branch_metrics(sample, tap_set)
        self.last_branch = branch
        word = 0
        new_metrics = [0] * 4
        new_histories = [None] * 4
        for state in range(4):
            candidates = [(self.metrics[p] + branch[p][state]) & 0xFFFF
                          for p in range(4)]
            order = metric_order(candidates)
            winner, runner_up = order[0], order[1]
            difference = metric_difference(candidates[winner],
                                           candidates[runner_up],
                                           tap_set.shift)
            word |= (winner | runner_up << 2 | difference << 4) << (8 * state)
            new_metrics[state] = candidates[winner]
            new_histories[state] = [state] + self.histories[winner][:self.tail_len]
        self.metrics = new_metrics
        self.histories = new_histories
        return word


def find_apply(cycles, apply_mode, apply_cycle):
    """Sample index m and stream cycle at which tap set 1 is taken."""
    if apply_mode == APPLY_NONE:
        return None, None
    sample = 0
    for cycle, (valid, frame, _) in enumerate(cycles):
        if not valid:
            continue
        if cycle >= apply_cycle and (apply_mode == APPLY_AT_ONCE or frame):
            return sample, cycle
        sample += 1
    return None, None


def traceback_pass(words, window, best, second, seed, log=None):
    """Decode one window into {slot: (decided state, LLR0, LLR1)}."""
    decoded = {}
    state = best
    competitors = [(second, seed)]
    first_decode = WINDOW * window + WINDOW - 1
    for slot in range(WINDOW * window + 2 * WINDOW - 1, WINDOW * window - 1, -1):
        word = words[slot]
        if log is not None:
            log.append((slot, word, state, list(competitors)))
        if is_null(word):
            continue

        if slot <= first_decode:
            llrs = []
            for bit in range(2):
                differing = [difference for competitor, difference in competitors
                             if ((competitor ^ state) >> bit) & 1]
                smallest = min(differing, default=DIFFERENCE_MAX)
                sign = 1 - 2 * ((state >> bit) & 1)
                llrs.append(sign * (2 * smallest + 1))
            decoded[slot] = (state, llrs[0], llrs[1])

        # move the competitors back one step and start a new one
        competitors = [(word_fields(word, competitor)[0], difference)
                       for competitor, difference in competitors]
        winner, runner_up, difference = word_fields(word, state)
        competitors.insert(0, (runner_up, difference))
        del competitors[COMPETITORS:]
        state = winner
    return decoded


def id_value(version, tail_len):
    if version not in VERSIONS:
        raise ValueError(f"version {version} is not one of {VERSIONS}")
    return ID_CODE << 16 | version << 8 | tail_len


def format_in_use(tap_set, version):
    # Revision 1 has no LLR_SM, so a written 1 has no effect there.
    return tap_set.llr_sm if version >= 2 else 0


def llr_bits(llr, sign_magnitude=0):
    if sign_magnitude:
        return (llr < 0) << 5 | abs(llr)
    return llr & 0x3F


def llr_data(llr0, llr1, sign_magnitude=0):
    return llr_bits(llr1, sign_magnitude) << 6 | llr_bits(llr0, sign_magnitude)


def output_slot(slot):
    """Edge of the output register for the sample in this slot."""
    window, index = divmod(slot, WINDOW)
    last_merge_write = WINDOW * window + 2 * WINDOW - 1 + WRITE_DELAY
    decode_read = last_merge_write + 1 + WINDOW + (WINDOW - 1 - index)
    last_block_write = last_merge_write + 1 + 2 * WINDOW - 1 + READ_TO_BANK_WRITE
    block_read = last_block_write + 1 + index
    if decode_read + READ_TO_BANK_WRITE >= block_read:
        raise ValueError(f"slot {slot} is read out before it is written")
    return block_read + BANK_READ_TO_OUTPUT


def simulate(cycles, phase, tap_set0, tap_set1=None, apply_mode=APPLY_NONE,
             apply_cycle=0, version=1, prime_cycle=None, stopped=None):
    """Run a stream; cycles is a list of (valid, frame, data) from stream cycle 0.

    With stopped = (first, end), the stream is stopped from cycle first and
    restarted at cycle end. Slots in between are primed, so the path metrics
    clear and their words are null, while the window ends keep the order of the
    last slot before the stop, as the RTL does.

    With prime_cycle, the trellis is primed from that stream cycle on and the
    window ends follow the cleared metrics, as revision 1 did before the
    window-end order was kept through a stop.
    """
    if not 0 <= phase < WINDOW:
        raise ValueError("the slot phase must be 0 .. 63")
    if version not in VERSIONS:
        raise ValueError(f"version {version} is not one of {VERSIONS}")
    if apply_mode in STOPPED_APPLIES:
        raise ValueError("an apply with the stream stopped makes two streams, see simulate_stopped")
    if stopped is not None:
        if not 0 < stopped[0] < stopped[1]:
            raise ValueError(f"stop {stopped} does not end after it starts")
        if apply_mode != APPLY_NONE or prime_cycle is not None:
            raise ValueError("a stop and restart takes no apply and no prime")
    if apply_mode != APPLY_NONE and tap_set1 is None:
        raise ValueError("an apply needs tap set 1")
    if tap_set1 is not None and tap_set1.tail_len != tap_set0.tail_len:
        raise ValueError("both tap sets need the same length")

    cycles = [(int(v) & 1, int(f) & 1, int(d) & 0xFFFF) for v, f, d in cycles]
    apply_sample, apply_taken_cycle = find_apply(cycles, apply_mode, apply_cycle)

    last_slot = phase + len(cycles) - 1
    last_window = last_slot // WINDOW
    slot_count = WINDOW * (last_window + 2)

    trellis = Trellis(tap_set0.tail_len)
    words = []
    metrics = []
    branches = []
    step_of_slot = []
    set_of_slot = []
    window_ends = {}
    shift_in_use = tap_set0.shift
    sample_index = 0
    live_end = (0, 1, 0)

    # trellis steps, one slot per cycle
    for slot in range(slot_count):
        cycle = slot - phase
        valid, frame, data = cycles[cycle] if 0 <= cycle < len(cycles) else (0, 0, 0)
        halted = stopped is not None and stopped[0] <= cycle < stopped[1]
        primed = halted or (prime_cycle is not None and cycle >= prime_cycle)
        if primed and valid:
            raise ValueError(f"stream cycle {cycle} is valid while the stream is stopped")
        if primed:
            trellis = Trellis(tap_set0.tail_len)
            words.append(NULL_WORD)
            branches.append(None)
            step_of_slot.append(None)
            set_of_slot.append(None)
        elif valid:
            new_set = apply_sample is not None and sample_index >= apply_sample + 3
            tap_set = tap_set1 if new_set else tap_set0
            sample = (signed(data, 8), signed(data >> 8, 8))
            words.append(trellis.step(sample, tap_set))
            branches.append(trellis.last_branch)
            step_of_slot.append(sample_index)
            set_of_slot.append(1 if new_set else 0)
            shift_in_use = tap_set.shift
            sample_index += 1
        else:
            words.append(NULL_WORD)
            branches.append(None)
            step_of_slot.append(None)
            set_of_slot.append(None)
        metrics.append(list(trellis.metrics))

        # order the metrics of every running slot, and hold it while stopped
        if not halted:
            order = metric_order(trellis.metrics)
            best, second = order[0], order[1]
            seed = metric_difference(trellis.metrics[best],
                                     trellis.metrics[second], shift_in_use)
            live_end = (best, second, seed)
        if slot % WINDOW == WINDOW - 1:
            window_ends[slot // WINDOW] = live_end

    # traceback passes
    decoded = {}
    for window in range(last_window + 1):
        best, second, seed = window_ends[window + 1]
        decoded.update(traceback_pass(words, window, best, second, seed))

    # Format of each pair: that of the set in use when the output register takes
    # it, one edge before the pair leaves. The copy edge follows the take, and
    # the copied set is in use from the edge after that.
    format0 = format_in_use(tap_set0, version)
    format1 = format_in_use(tap_set1, version) if apply_taken_cycle is not None else format0
    first_new_format = apply_taken_cycle + 3 if apply_taken_cycle is not None else None

    # output stream
    output_length = len(cycles) + LATENCY
    output = [(0, 0, 0)] * output_length
    samples = []
    for cycle, (valid, frame, data) in enumerate(cycles):
        if not valid:
            continue
        slot = phase + cycle
        state, llr0, llr1 = decoded[slot]
        out_cycle = output_slot(slot) - phase
        if output[out_cycle][0]:
            raise ValueError(f"two samples leave at stream cycle {out_cycle}")
        new_format = first_new_format is not None and out_cycle >= first_new_format
        sign_magnitude = format1 if new_format else format0
        word = llr_data(llr0, llr1, sign_magnitude)
        output[out_cycle] = (1, frame, word)
        samples.append({"cycle": cycle, "slot": slot, "frame": frame,
                        "state": state, "llr": (llr0, llr1), "sign_magnitude": sign_magnitude,
                        "data": word, "out_cycle": out_cycle})

    return SimpleNamespace(
        phase=phase, cycles=cycles, words=words, metrics=metrics, branches=branches,
        step_of_slot=step_of_slot, set_of_slot=set_of_slot, window_ends=window_ends,
        decoded=decoded, samples=samples, output=output, apply_sample=apply_sample,
        apply_cycle=apply_taken_cycle, first_new_format=first_new_format, version=version)


def simulate_stopped(cycles, phase, tap_set0, tap_set1, restart_cycle, version=1):
    """Two streams: cycles before restart_cycle with set 0, the rest with set 1,
    taken while the stream is stopped and every pair of the first has left."""
    if not 0 < restart_cycle < len(cycles):
        raise ValueError(f"restart cycle {restart_cycle} is outside the case")
    first = simulate(cycles[:restart_cycle], phase, tap_set0, version=version)
    second = simulate(cycles[restart_cycle:], (phase + restart_cycle) % WINDOW, tap_set1,
                      version=version)
    samples = list(first.samples)
    for sample in second.samples:
        samples.append(dict(sample, cycle=sample["cycle"] + restart_cycle))
    return SimpleNamespace(parts=[first, second], samples=samples, phase=phase,
                           restart_cycle=restart_cycle, apply_sample=None, apply_cycle=None,
                           version=version)


def stream_parts(result):
    return getattr(result, "parts", [result])


# Case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().split():
        values.append(int(line, 16))
    return values


def tap_from_register(value):
    return signed(value, 8), signed(value >> 8, 8)


def tap_to_register(tap):
    return (tap[1] & 0xFF) << 8 | (tap[0] & 0xFF)


def load_case(prefix):
    prefix = str(prefix)
    for suffix in (".head.hex", ".taps.hex", ".in.hex", ".out.hex"):
        if prefix.endswith(suffix):
            prefix = prefix[:-len(suffix)]
    head = read_hex(prefix + ".head.hex")
    version = 2 if Path(prefix).name.startswith("r2_") else 1
    expected_lines = 10 if version == 2 else 8
    if len(head) != expected_lines:
        raise ValueError(f"{prefix}.head.hex needs {expected_lines} values, has {len(head)}")
    count, phase, shift0, shift1, apply_mode, apply_cycle, tap_count, llr_count = head[:8]
    llr_sm0, llr_sm1 = head[8:] if version == 2 else (0, 0)
    if apply_mode > (APPLY_STOPPED_ONCE if version == 2 else APPLY_AT_ONCE):
        raise ValueError(f"{prefix}.head.hex has apply {apply_mode}")
    taps = [tap_from_register(value) for value in read_hex(prefix + ".taps.hex")]
    if len(taps) != 2 * tap_count:
        raise ValueError(f"{prefix}.taps.hex needs {2 * tap_count} taps")
    words = read_hex(prefix + ".in.hex")
    if len(words) != count:
        raise ValueError(f"{prefix}.in.hex has {len(words)} cycles, head says {count}")
    if any(word >> 19 for word in words):
        raise ValueError(f"{prefix}.in.hex has a line wider than 19 bits")
    cycles = [((word >> 16) & 1, (word >> 17) & 1, word & 0xFFFF) for word in words]
    stopped = stop_lines(prefix, words)
    expected = read_hex(prefix + ".out.hex")
    if len(expected) != llr_count:
        raise ValueError(f"{prefix}.out.hex has {len(expected)} pairs, head says {llr_count}")
    return {
        "name": Path(prefix).name,
        "cycles": cycles,
        "stop_cycle": stop_cycle(Path(prefix).name, len(cycles)),
        "stopped": stopped,
        "phase": phase,
        "tap_set0": TapSet(taps[:tap_count], shift0, llr_sm0),
        "tap_set1": TapSet(taps[tap_count:], shift1, llr_sm1),
        "apply_mode": apply_mode,
        "apply_cycle": apply_cycle,
        "version": version,
        "head": head,
        "expected": expected,
    }


def stop_cycle(name, count):
    """Stream cycle of the stop in a stop case: the first after its last line."""
    return count if name.startswith(STOP_PREFIXES) else None


def stop_lines(prefix, words):
    """Stream cycles (first, end) of the lines marked as offered while the stream is
    stopped, or None. They must be one run with stream cycles on both sides, and
    hold no valid sample."""
    marked = [cycle for cycle, word in enumerate(words) if (word >> 18) & 1]
    if not marked:
        return None
    first, end = marked[0], marked[-1] + 1
    if marked != list(range(first, end)) or first == 0 or end == len(words):
        raise ValueError(f"{prefix}.in.hex: stopped lines must be one run inside the case")
    if any((words[cycle] >> 16) & 1 for cycle in marked):
        raise ValueError(f"{prefix}.in.hex: a stopped line holds a valid sample")
    return first, end


def simulate_case(case, primed_stop=False):
    """Pairs of a case. A stop leaves every pair as the stream continued with empty
    slots would; primed_stop gives the pairs of the RTL before it kept the
    window-end order through a stop, which such a stop changes."""
    if case["apply_mode"] in STOPPED_APPLIES:
        return simulate_stopped(case["cycles"], case["phase"], case["tap_set0"],
                                case["tap_set1"], case["apply_cycle"], case["version"])
    prime_cycle = case.get("stop_cycle") if primed_stop else None
    return simulate(case["cycles"], case["phase"], case["tap_set0"],
                    case["tap_set1"], case["apply_mode"], case["apply_cycle"],
                    case["version"], prime_cycle, case.get("stopped"))


def output_words(result):
    return [frame << 12 | data for part in stream_parts(result)
            for valid, frame, data in part.output if valid]


def write_case(prefix, cycles, phase, tap_set0, tap_set1, apply_mode, apply_cycle,
               result, version=1, stopped=None):
    prefix = str(prefix)
    first, end = stopped or (0, 0)
    tap_set1 = tap_set1 or tap_set0
    expected = output_words(result)
    head = [len(cycles), phase, tap_set0.shift, tap_set1.shift, apply_mode,
            apply_cycle, len(tap_set0.taps), len(expected)]
    if version == 2:
        head += [tap_set0.llr_sm, tap_set1.llr_sm]
    files = {
        ".head.hex": [f"{value:08x}" for value in head],
        ".taps.hex": [f"{tap_to_register(tap):04x}"
                      for tap in tap_set0.taps + tap_set1.taps],
        ".in.hex": [f"{(first <= cycle < end) << 18 | frame << 17 | valid << 16 | data:05x}"
                    for cycle, (valid, frame, data) in enumerate(cycles)],
        ".out.hex": [f"{word:04x}" for word in expected],
    }
    for suffix, lines in files.items():
        Path(prefix + suffix).write_text("\n".join(lines) + "\n")


# Command line

def parse_range(text, default_end):
    start, _, end = text.partition(":")
    start = int(start) if start else 0
    end = int(end) if end else default_end
    return start, end


def print_trace(result, slots, branch=False):
    print(f"# phase {result.phase}, apply at sample {result.apply_sample}"
          f" (stream cycle {result.apply_cycle})")
    print("# slot is phase + stream cycle, so it differs from the RTL slot by a"
          " multiple of 64")
    print("#    slot  cycle v f    I    Q  step set     word     M0    M1    M2    M3"
          "  llr  LLR0 LLR1    out")
    start, end = slots
    for slot in range(start, min(end, len(result.words))):
        cycle = slot - result.phase
        valid, frame, data = (result.cycles[cycle] if 0 <= cycle < len(result.cycles)
                              else (0, 0, 0))
        step = result.step_of_slot[slot]
        tap_set = result.set_of_slot[slot]
        columns = [f"{slot:8d}", f"{cycle:6d}", f"{valid}", f"{frame}"]
        if valid:
            columns += [f"{signed(data, 8):4d}", f"{signed(data >> 8, 8):4d}"]
        else:
            columns += ["   -", "   -"]
        columns.append(f"{step:5d}" if step is not None else "    -")
        columns.append(f"{tap_set:3d}" if tap_set is not None else "  -")
        columns.append(f"{result.words[slot]:08x}")
        columns += [f"{value:5d}" for value in result.metrics[slot]]
        if slot in result.decoded:
            _, llr0, llr1 = result.decoded[slot]
            out_cycle = output_slot(slot) - result.phase
            columns += [f" {result.output[out_cycle][2]:03x}", f"{llr0:+4d}", f"{llr1:+4d}",
                        f"{out_cycle:6d}"]
        print(" ".join(columns))
        if branch and result.branches[slot] is not None:
            for previous, row in enumerate(result.branches[slot]):
                values = " ".join(f"{value:4d}" for value in row)
                print(f"#   branch p={previous} a=0..3: {values}")
        if slot % WINDOW == WINDOW - 1:
            best, second, seed = result.window_ends[slot // WINDOW]
            print(f"# window {slot // WINDOW} end: best {best} second {second}"
                  f" seed {seed}")


def print_pass(result, window):
    best, second, seed = result.window_ends[window + 1]
    log = []
    traceback_pass(result.words, window, best, second, seed, log)
    print(f"# pass of window {window}: start state {best}, seed competitor"
          f" {second}/{seed}")
    print("#    slot  kind     word  s  competitors (state/difference, newest first)")
    for slot, word, state, competitors in log:
        kind = "decode" if slot < WINDOW * (window + 1) else "merge "
        listed = " ".join(f"{q}/{d}" for q, d in competitors)
        decided = ""
        if slot in result.decoded:
            _, llr0, llr1 = result.decoded[slot]
            decided = f"  LLR {llr0:+d} {llr1:+d}"
        null = " null" if is_null(word) else ""
        print(f"{slot:8d}  {kind} {word:08x}  {state}  {listed}{null}{decided}")


def command_check(arguments):
    failures = 0
    for prefix in arguments.cases:
        case = load_case(prefix)
        result = simulate_case(case)
        produced = output_words(result)
        mismatches = [i for i, (a, b) in enumerate(zip(produced, case["expected"]))
                      if a != b]
        if len(produced) != len(case["expected"]):
            mismatches.append(min(len(produced), len(case["expected"])))
        status = "PASS" if not mismatches else "FAIL"
        print(f"{status} {prefix}: {len(produced)} pairs, {len(mismatches)} mismatches")
        for index in mismatches[:10]:
            model_text = f"{produced[index]:04x}" if index < len(produced) else "none"
            file_text = (f"{case['expected'][index]:04x}" if index < len(case["expected"])
                         else "none")
            print(f"  pair {index}: model {model_text} file {file_text}")
        failures += bool(mismatches)
    return 1 if failures else 0


def case_streams(arguments):
    """Streams of a case, each with a heading where an apply with the stream stopped makes two."""
    result = simulate_case(load_case(arguments.case))
    parts = stream_parts(result)
    for number, part in enumerate(parts):
        if len(parts) > 1:
            print(f"# stream {number + 1} of {len(parts)}, cycles counted from its own start")
        yield part


def command_trace(arguments):
    for result in case_streams(arguments):
        print_trace(result, parse_range(arguments.slots, len(result.words)), arguments.branch)
    return 0


def command_pass(arguments):
    for result in case_streams(arguments):
        print_pass(result, arguments.window)
    return 0


def command_output(arguments):
    for result in case_streams(arguments):
        start, end = parse_range(arguments.cycles, len(result.output))
        for cycle in range(start, min(end, len(result.output))):
            valid, frame, data = result.output[cycle]
            print(f"{cycle:7d} {valid} {frame} {data:03x}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Kinabalu-RSSE reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace", help="per-slot decision words, metrics and LLRs")
    trace.add_argument("case", help="case path without suffix, e.g. tests/cases/gaps")
    trace.add_argument("--slots", default=":", help="model slot range START:END")
    trace.add_argument("--branch", action="store_true", help="also print branch metrics")
    trace.set_defaults(handler=command_trace)

    traceback = commands.add_parser("pass", help="one traceback pass, slot by slot")
    traceback.add_argument("case")
    traceback.add_argument("window", type=int, help="window decoded by the pass")
    traceback.set_defaults(handler=command_pass)

    output = commands.add_parser("output", help="per-cycle LLR output stream")
    output.add_argument("case")
    output.add_argument("--cycles", default=":", help="stream cycle range START:END")
    output.set_defaults(handler=command_output)

    check = commands.add_parser("check", help="compare a case's out.hex with the model")
    check.add_argument("cases", nargs="+")
    check.set_defaults(handler=command_check)

    arguments = parser.parse_args(argv)
    return arguments.handler(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BrokenPipeError:
        sys.stderr.close()
        sys.exit(0)
