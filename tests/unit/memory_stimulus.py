#!/usr/bin/env python3
"""Stimulus for the memory-side unit testbench"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import rsse_model as model  # noqa: E402

# Edge of e0 in the bench, counted from its first rising edge
FIRST_EDGE = 4
WORD_DELAY = 3
END_DELAY = 4
MARGIN = 8


def write_stimulus(prefix, out, windows_before, seed):
    case = model.load_case(prefix)
    result = model.simulate_case(case)
    rng = random.Random(seed)
    offset = model.WINDOW * windows_before
    slot_count = len(result.words)
    edge_count = FIRST_EDGE + offset + slot_count + model.LATENCY + MARGIN

    rst_n = [0] * edge_count
    valid = [0] * edge_count
    frame = [0] * edge_count
    words = [model.NULL_WORD] * edge_count
    ends = [rng.getrandbits(8) for _ in range(edge_count)]
    expect = [0] * edge_count

    # Release the internal reset one cycle after e0
    for edge in range(FIRST_EDGE + 1, edge_count):
        rst_n[edge] = 1

    # Drive each model slot at the edges of its hardware slot
    for model_slot in range(slot_count):
        slot = offset + model_slot
        base = FIRST_EDGE + slot
        cycle = model_slot - result.phase
        if 0 <= cycle < len(result.cycles):
            sample_valid, sample_frame, _ = result.cycles[cycle]
            valid[base] = sample_valid
            frame[base] = sample_frame if sample_valid else 0
        words[base + WORD_DELAY] = result.words[model_slot]
        if model_slot % model.WINDOW == model.WINDOW - 1:
            best, second, seed_difference = result.window_ends[model_slot // model.WINDOW]
            ends[base + END_DELAY] = seed_difference << 4 | second << 2 | best

    # Expect each pair at the edge after its output register loads
    for sample in result.samples:
        slot = offset + sample["slot"]
        edge = FIRST_EDGE + slot + model.LATENCY
        expect[edge] = 1 << 13 | sample["frame"] << 12 | sample["data"]

    out.mkdir(parents=True, exist_ok=True)
    lines = []
    for edge in range(edge_count):
        stimulus = (rst_n[edge] << 42 | valid[edge] << 41 | frame[edge] << 40
                    | ends[edge] << 32 | words[edge])
        lines.append(f"{stimulus:011x}")
    (out / "stimulus.hex").write_text("\n".join(lines) + "\n")
    (out / "expected.hex").write_text("\n".join(f"{value:04x}" for value in expect) + "\n")
    (out / "head.hex").write_text(f"{edge_count:08x}\n{len(result.samples):08x}\n")
    print(f"{prefix}: {slot_count} slots, {len(result.samples)} pairs,"
          f" {edge_count} edges, {windows_before} windows ahead of model slot 0")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case path without suffix")
    parser.add_argument("out", help="folder for the stimulus files")
    parser.add_argument("--windows-before", type=int, default=1,
                        help="hardware windows ahead of model slot 0")
    parser.add_argument("--seed", type=int, default=1,
                        help="seed of the window-end values between window ends")
    arguments = parser.parse_args(argv)
    write_stimulus(arguments.case, Path(arguments.out), arguments.windows_before,
                   arguments.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
