#!/usr/bin/env python3
"""Stimulus for the trellis unit testbench"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import rsse_model as model  # noqa: E402

# Idle cycles that stream control keeps after a stop or a tap-set change
IDLE_CYCLES = 6
CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"


class Bench:
    def __init__(self, tail_len):
        self.tail_len = tail_len
        self.sets = []
        self.cycles = []
        self.expect = []
        self.in_use = None
        self.takes = 0
        self.compared = 0
        self.deferred = None

    def tap_set(self, tap_set):
        for index, known in enumerate(self.sets):
            if known.taps == tap_set.taps and known.shift == tap_set.shift:
                return index
        self.sets.append(tap_set)
        return len(self.sets) - 1

    def cycle(self, run=0, valid=0, frame=0, data=0, take=0, staged=0, word=None, end=None):
        # Drive a take at a sample one cycle later, while that sample is in E0
        if self.deferred is not None:
            take, staged = 1, self.deferred
            self.deferred = None
        self.cycles.append({"run": run, "valid": valid, "frame": frame, "data": data,
                            "take": take, "staged": staged})
        self.expect.append((word, end))

    def idle(self, count):
        # Count the idle cycles from a take at the last sample, which falls in the first of them
        if self.deferred is not None:
            count += 1
        # Slots outside a stream hold null words and cleared path metrics
        for _ in range(count):
            self.cycle(word=model.NULL_WORD, end=(0, 1, 0))

    def idle_take(self, tap_set):
        self.cycle(take=1, staged=self.tap_set(tap_set), word=model.NULL_WORD, end=(0, 1, 0))
        self.takes += 1
        self.in_use = self.tap_set(tap_set)
        self.idle(IDLE_CYCLES)

    def segment(self, cycles, phase, set0, set1=None, mode=model.APPLY_NONE, apply_cycle=0,
                tail=None):
        if self.in_use != self.tap_set(set0):
            self.idle_take(set0)
        result = model.simulate(cycles, phase, set0, set1, mode, apply_cycle)
        shift = set0.shift
        last = phase + len(result.cycles)
        count = len(result.words) if tail is None else min(len(result.words), last + tail)
        for slot in range(count):
            stream_cycle = slot - phase
            valid, frame, data = (result.cycles[stream_cycle]
                                  if 0 <= stream_cycle < len(result.cycles) else (0, 0, 0))
            take = int(result.apply_cycle is not None and stream_cycle == result.apply_cycle)
            if result.set_of_slot[slot] is not None:
                shift = (set1 if result.set_of_slot[slot] else set0).shift
            metrics = result.metrics[slot]
            order = model.metric_order(metrics)
            seed = model.metric_difference(metrics[order[0]], metrics[order[1]], shift)
            self.cycle(run=1, valid=valid, frame=frame if valid else 0, data=data,
                       word=result.words[slot], end=(order[0], order[1], seed))
            if take:
                self.deferred = self.tap_set(set1)
            self.compared += 1
        if result.apply_cycle is not None:
            self.takes += 1
            self.in_use = self.tap_set(set1)
        self.idle(IDLE_CYCLES)
        return result

    def write(self, out):
        if len(self.sets) > 64:
            raise ValueError("the bench holds at most 64 tap sets")
        out.mkdir(parents=True, exist_ok=True)
        head = [len(self.cycles), self.tail_len + 2, len(self.sets), self.takes]
        (out / "head.hex").write_text("".join(f"{value:08x}\n" for value in head))
        lines = []
        for tap_set in self.sets:
            lines += [f"{model.tap_to_register(tap):04x}" for tap in tap_set.taps]
            lines.append(f"{tap_set.shift:04x}")
        (out / "taps.hex").write_text("\n".join(lines) + "\n")
        lines = []
        for entry in self.cycles:
            value = (entry["staged"] << 20 | entry["take"] << 19 | entry["run"] << 18
                     | entry["frame"] << 17 | entry["valid"] << 16 | entry["data"])
            lines.append(f"{value:07x}")
        (out / "stimulus.hex").write_text("\n".join(lines) + "\n")
        lines = []
        for word, end in self.expect:
            if word is None:
                lines.append(f"{0:011x}")
            else:
                best, second, seed = end
                value = 1 << 40 | seed << 36 | second << 34 | best << 32 | word
                lines.append(f"{value:011x}")
        (out / "expected.hex").write_text("\n".join(lines) + "\n")


def random_set(rng, tail_len):
    taps = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(tail_len + 2)]
    return model.TapSet(taps, rng.randint(0, 15))


def random_cycles(rng, count, valid_share, frame_every=0):
    cycles = []
    for index in range(count):
        valid = int(rng.random() < valid_share)
        frame = int(frame_every > 0 and index % frame_every == 0)
        cycles.append((valid, frame, rng.getrandbits(16)))
    return cycles


def first_valid(cycles):
    return next(index for index, entry in enumerate(cycles) if entry[0])


def case_scenario(bench):
    print("trellis_stimulus: case scenario")
    for name in ["gaps", "apply_once", "apply_frame", "gap_before", "saturation",
                 "low_snr", "high_snr"]:
        case = model.load_case(CASES / name)
        if len(case["tap_set0"].taps) != bench.tail_len + 2:
            raise SystemExit(f"trellis_stimulus: case {name} has {len(case['tap_set0'].taps)} taps,"
                             f" TAIL_LEN {bench.tail_len} needs {bench.tail_len + 2}")
        print(f"  case {name}: {len(case['cycles'])} cycles, phase {case['phase']}")
        bench.segment(case["cycles"], case["phase"], case["tap_set0"], case["tap_set1"],
                      case["apply_mode"], case["apply_cycle"])

    # Take an apply at the first sample of a stream that starts at the earliest cycle
    case = model.load_case(CASES / "gaps")
    cycles = case["cycles"][first_valid(case["cycles"]):][:600]
    print("  apply at the first sample of a stream")
    bench.segment(cycles, 0, case["tap_set0"], case["tap_set1"], model.APPLY_AT_ONCE, 0)

    # Stop the stream right after samples m to m + 3 of an apply, then restart with the new set
    case = model.load_case(CASES / "low_snr")
    cycles = [(1, 0, data) for _, _, data in case["cycles"][:300]]
    set0 = case["tap_set0"]
    for after in range(4):
        set1 = model.TapSet(case["tap_set1"].taps, (set0.shift + 5 + after) % 16)
        print(f"  stream stopped {after} samples after an apply")
        bench.segment(cycles[:200 + after], 0, set0, set1, model.APPLY_AT_ONCE, 199, tail=0)
        bench.segment(cycles, 0, set1, tail=70)
        set0 = set1


def random_scenario(bench, seed, segments):
    rng = random.Random(seed)
    print(f"trellis_stimulus: random scenario, seed {seed}")
    for index in range(segments):
        set0 = random_set(rng, bench.tail_len)
        set1 = random_set(rng, bench.tail_len)
        count = rng.randint(200, 700)
        cycles = random_cycles(rng, count, rng.choice([1.0, 0.9, 0.6]), rng.choice([0, 37]))
        mode = rng.choice([model.APPLY_NONE, model.APPLY_AT_ONCE, model.APPLY_AT_FRAME])
        apply_cycle = rng.randint(0, count - 1)
        phase = rng.randint(0, 63)
        tail = rng.choice([None, 0, 1, 3, 10])
        print(f"  segment {index}: {count} cycles, apply mode {mode} from {apply_cycle}")
        bench.segment(cycles, phase, set0, set1, mode, apply_cycle, tail=tail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder for the hex files")
    parser.add_argument("--tail-len", type=int, default=16)
    parser.add_argument("--cases", action="store_true", help="run the case files first")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--segments", type=int, default=6)
    arguments = parser.parse_args()

    bench = Bench(arguments.tail_len)
    bench.idle(12)
    if arguments.cases:
        case_scenario(bench)
    random_scenario(bench, arguments.seed, arguments.segments)
    bench.write(arguments.out)
    print(f"trellis_stimulus: {len(bench.cycles)} cycles, {bench.compared} stream slots,"
          f" {len(bench.sets)} tap sets, {bench.takes} applies")
    return 0


if __name__ == "__main__":
    sys.exit(main())
