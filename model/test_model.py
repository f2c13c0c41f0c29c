"""Kinabalu-RSSE model self-checks"""

import filecmp
import os
import random
import sys
from pathlib import Path

import pytest

MODEL_DIR = Path(__file__).resolve().parent
CASE_DIR = Path(os.environ.get("RSSE_CASES", MODEL_DIR.parent / "tests" / "cases"))
sys.path.insert(0, str(MODEL_DIR))

import gen_cases  # noqa: E402
import rsse_model as model  # noqa: E402

CLEAN_PROFILE = gen_cases.channel_profile(11, 36, 20, 7, 0.8, 0.35, 0.9, floor=1.5)
R1_CASE_NAMES = ["workload", "gaps", "apply_frame", "apply_once", "gap_before", "low_snr",
                 "high_snr", "saturation", "long_events", "sparse_ends"]
R2_CASE_NAMES = ["r2_sign_magnitude", "r2_high_snr_sm", "r2_frame_running", "r2_once_running",
                 "r2_frame_stopped", "r2_once_stopped"]
STOP_CASE_NAMES = ["stop_0", "stop_1", "stop_63", "stop_64", "stop_65", "stop_127", "stop_128",
                   "stop_129", "stop_front_62", "stop_front_63", "stop_apply"]
R2_STOP_CASE_NAMES = ["r2_stop_0", "r2_stop_63"]
RESTART_CASE_NAMES = ["restart_front_127", "restart_front_126", "restart_64", "restart_63",
                      "restart_mid_77", "restart_mid_76"]
CASE_NAMES = (R1_CASE_NAMES + R2_CASE_NAMES + STOP_CASE_NAMES + R2_STOP_CASE_NAMES +
              RESTART_CASE_NAMES)
RESTART_DISTANCE = 127
FORMAT_BITS = 0b011110 << 6 | 0b011110


def make_cycles(samples, valid_mask, frames=None):
    """Place samples on the valid cycles of a mask."""
    cycles = []
    source = iter(samples)
    for cycle, valid in enumerate(valid_mask):
        if valid:
            frame = frames[cycle] if frames else 0
            cycles.append((1, frame, gen_cases.pack_sample(next(source))))
        else:
            cycles.append((0, 0, 0))
    return cycles


def random_mask(seed, length, gap_chance, longest):
    rng = random.Random(seed)
    mask = []
    while len(mask) < length:
        if rng.random() < gap_chance:
            mask.extend([0] * (1 + int(rng.random() * longest)))
        else:
            mask.append(1)
    return mask[:length]


def noisy_stream(seed, count, snr_db, taps):
    symbols = gen_cases.random_symbols(seed, count)
    samples = gen_cases.received_samples(symbols, [taps, taps], None, snr_db, seed + 1)
    return symbols, samples


def steps(result):
    """Slots that hold a step, in order."""
    return [slot for slot, step in enumerate(result.step_of_slot) if step is not None]


# Independent recomputation

def direct_word(sample, metrics, histories, taps, shift):
    """One trellis step from explicit survivor histories, written apart from the model."""
    word = 0
    new_metrics = []
    for state in range(4):
        candidates = []
        for previous in range(4):
            total = complex(sample[0], sample[1])
            symbols = [state, previous] + histories[previous]
            for j, tap in enumerate(taps):
                code = symbols[j]
                value = complex(1 - 2 * (code & 1), 1 - 2 * (code >> 1))
                total -= complex(*tap) * value
            branch = min(int(abs(total.real) + abs(total.imag)), 4095)
            candidates.append((metrics[previous] + branch) % 65536)

        def key(index):
            relative = (candidates[index] - candidates[0]) % 65536
            return (relative - 65536 if relative >= 32768 else relative, index)

        winner, runner_up = sorted(range(4), key=key)[:2]
        difference = min(((candidates[runner_up] - candidates[winner]) % 65536) >> shift, 15)
        word |= (winner + 4 * runner_up + 16 * difference) << (8 * state)
        new_metrics.append(candidates[winner])
    return word, new_metrics


def survivor_histories(result, step_slots, index, depth):
    """Histories x(k-2) .. x(k-1-depth) of each survivor before step index."""
    histories = []
    for state in range(4):
        history = []
        current = state
        for back in range(index - 1, -1, -1):
            if len(history) == depth:
                break
            current = (result.words[step_slots[back]] >> (8 * current)) & 3
            history.append(current)
        history.extend([0] * (depth - len(history)))
        histories.append(history)
    return histories


def reference_llrs(result):
    """SOVA by explicit competitor paths: the 24 nearest later steps in the pass."""
    llrs = {}
    for window, (best, second, seed) in sorted(result.window_ends.items()):
        if window == 0:
            continue
        decoded_window = window - 1
        start = 64 * decoded_window + 127
        pass_slots = [slot for slot in range(start, 64 * decoded_window - 1, -1)
                      if result.step_of_slot[slot] is not None]

        # decided state at each step slot, by the winners alone
        decided = {}
        state = best
        for slot in pass_slots:
            decided[slot] = state
            state = result.words[slot] >> (8 * state) & 3

        for position, slot in enumerate(pass_slots):
            if slot // 64 != decoded_window:
                continue
            competitors = []
            for later in pass_slots[max(0, position - 24):position]:
                byte = result.words[later] >> (8 * decided[later]) & 0xFF
                competitors.append((later, (byte >> 2) & 3, byte >> 4))
            if position < 24:
                competitors.append((None, second, seed))

            paths = []
            for origin, state, difference in competitors:
                for earlier in pass_slots[:position]:
                    if origin is None or earlier < origin:
                        state = result.words[earlier] >> (8 * state) & 3
                paths.append((state, difference))
            own = decided[slot]
            pair = []
            for bit in range(2):
                differing = [d for s, d in paths if (s ^ own) >> bit & 1]
                magnitude = 2 * min(differing, default=15) + 1
                pair.append(-magnitude if own >> bit & 1 else magnitude)
            llrs[slot] = tuple(pair)
    return llrs


# Checks

def test_null_word():
    print("null word and its recognition")
    assert model.NULL_WORD == 0xFFAA5500
    symbols, samples = noisy_stream(10, 600, 8, gen_cases.PROFILE_A)
    mask = random_mask(11, 600, 0.1, 6)
    cycles = make_cycles(samples, mask)
    result = model.simulate(cycles, 17, model.TapSet(gen_cases.PROFILE_A, 3))
    nulls = [slot for slot, step in enumerate(result.step_of_slot) if step is None]
    assert len(nulls) > 100
    for slot in nulls:
        assert result.words[slot] == 0xFFAA5500
        assert model.is_null(result.words[slot])
    for slot in steps(result):
        word = result.words[slot]
        assert not model.is_null(word)
        for state in range(4):
            winner, runner_up, _ = model.word_fields(word, state)
            assert winner != runner_up


def test_noiseless_decisions():
    print("noiseless decisions equal the transmitted symbols")
    peak = sum(abs(real) + abs(imag) for real, imag in CLEAN_PROFILE)
    assert peak <= 127, "the clean profile must not saturate the sample"
    symbols, samples = noisy_stream(20, 2200, None, CLEAN_PROFILE)
    for phase, mask_seed in ((0, None), (33, 21), (63, 22)):
        mask = [1] * 1500 if mask_seed is None else random_mask(mask_seed, 2200, 0.05, 9)
        count = sum(mask)
        cycles = make_cycles(samples[:count], mask)
        result = model.simulate(cycles, phase, model.TapSet(CLEAN_PROFILE, 2))
        decided = [sample["state"] for sample in result.samples]
        assert decided == symbols[:count], f"phase {phase}: decisions differ"


def test_llr_signs_follow_hard_traceback():
    print("LLR signs against a traceback by winners alone")
    symbols, samples = noisy_stream(30, 2000, 7, gen_cases.PROFILE_B)
    mask = random_mask(31, 2000, 0.04, 8)
    cycles = make_cycles(samples, mask)
    result = model.simulate(cycles, 9, model.TapSet(gen_cases.PROFILE_B, 3))
    checked = 0
    for window, (best, _, _) in sorted(result.window_ends.items()):
        if window == 0:
            continue
        state = best
        for slot in range(64 * window + 63, 64 * (window - 1) - 1, -1):
            if result.step_of_slot[slot] is None:
                continue
            if slot < 64 * window and slot in result.decoded:
                llr0, llr1 = result.decoded[slot][1:]
                assert (llr0 < 0) == bool(state & 1), f"slot {slot} bit 0"
                assert (llr1 < 0) == bool(state & 2), f"slot {slot} bit 1"
                checked += 1
            state = result.words[slot] >> (8 * state) & 3
    assert checked == len(result.samples)


def test_llr_magnitudes_by_explicit_competitors():
    print("LLR magnitudes against explicit competitor paths")
    symbols, samples = noisy_stream(40, 900, 6, gen_cases.PROFILE_C)
    mask = [1] * 200 + [0] * 150 + [1] * 40 + [0] * 30 + [1] + [0] * 50
    mask = (mask + random_mask(41, 1200, 0.3, 3))[:1400]
    assert sum(mask) <= len(samples)
    cycles = make_cycles(samples, mask)
    result = model.simulate(cycles, 50, model.TapSet(gen_cases.PROFILE_C, 3))
    reference = reference_llrs(result)
    assert len(result.samples) > 500
    for sample in result.samples:
        assert reference[sample["slot"]] == sample["llr"], f"slot {sample['slot']}"


def test_gap_leaves_decision_words():
    print("gaps of any length leave every decision word")
    symbols, samples = noisy_stream(50, 300, 9, gen_cases.PROFILE_A)
    tap_set = model.TapSet(gen_cases.PROFILE_A, 3)
    plain = model.simulate(make_cycles(samples, [1] * 300), 0, tap_set)
    plain_words = [plain.words[slot] for slot in steps(plain)]
    plain_metrics = [plain.metrics[slot] for slot in steps(plain)]
    for length in (1, 2, 5, 30, 63, 64, 129, 200):
        mask = [1] * 150 + [0] * length + [1] * 150
        gapped = model.simulate(make_cycles(samples, mask), 0, tap_set)
        assert [gapped.words[slot] for slot in steps(gapped)] == plain_words, f"gap {length}"
        assert [gapped.metrics[slot] for slot in steps(gapped)] == plain_metrics
        assert all(gapped.words[slot] == model.NULL_WORD for slot in range(150, 150 + length))


def decode_sign_magnitude(bits):
    """LLR from six bits of sign and magnitude, written apart from the model."""
    magnitude = bits & 0x1F
    return -magnitude if bits & 0x20 else magnitude


def lane_differences(word_a, word_b):
    """Bits in which two 12-bit pairs differ, and the lanes whose LLR is negative in word_a."""
    negative = [bool(word_a >> (6 * lane + 5) & 1) for lane in range(2)]
    return word_a ^ word_b, negative


def check_direct_steps(result, cycles, tap_sets, switch):
    """Recompute every step directly; steps before switch use tap_sets[0]."""
    step_slots = steps(result)
    metrics = [0] * 4
    distinguished = 0
    for index, slot in enumerate(step_slots):
        data = cycles[slot - result.phase][2]
        sample = (model.signed(data, 8), model.signed(data >> 8, 8))
        histories = survivor_histories(result, step_slots, index, len(tap_sets[0].taps) - 2)
        expected_set = tap_sets[1] if index >= switch else tap_sets[0]
        other_set = tap_sets[0] if index >= switch else tap_sets[1]
        word, new_metrics = direct_word(sample, metrics, histories, expected_set.taps,
                                        expected_set.shift)
        assert result.words[slot] == word, f"step {index}"
        assert result.metrics[slot] == new_metrics, f"step {index}"
        if abs(index - switch) <= 3:
            other, _ = direct_word(sample, metrics, histories, other_set.taps, other_set.shift)
            distinguished += other != word
        metrics = new_metrics
    return distinguished


@pytest.mark.parametrize("mode", [model.APPLY_AT_FRAME, model.APPLY_AT_ONCE])
def test_tap_switch_at_m_plus_3(mode):
    print(f"tap switch at m + 3, apply mode {mode}")
    set0 = model.TapSet(gen_cases.PROFILE_A, 3)
    set1 = model.TapSet(gen_cases.PROFILE_B, 1)
    symbols = gen_cases.random_symbols(60, 800)
    mask = [1] * 300 + [0] * 48 + [1, 0, 1, 1, 0, 0, 1] + [1] * 400
    frames = [0] * len(mask)
    frames[100] = 1
    frames[350] = 1
    apply_cycle = 348
    cycles = [(v, f, 0) for v, f in zip(mask, frames)]
    apply_sample, _ = model.find_apply(cycles, mode, apply_cycle)
    samples = gen_cases.received_samples(symbols, [set0.taps, set1.taps], apply_sample + 3,
                                         10, 61)
    cycles = make_cycles(samples, mask, frames)

    # A frame bit without sym_valid must not take the apply.
    cycles[349] = (0, 1, 0)
    result = model.simulate(cycles, 40, set0, set1, mode, apply_cycle)
    expected = 300 if mode == model.APPLY_AT_ONCE else 301
    assert result.apply_sample == expected
    distinguished = check_direct_steps(result, cycles, (set0, set1), expected + 3)
    assert distinguished >= 5


def test_latency_266():
    print("latency of every sample")
    for slot in range(0, 640):
        assert model.output_slot(slot) - slot == 266
    symbols, samples = noisy_stream(70, 900, 9, gen_cases.PROFILE_A)
    mask = random_mask(71, 1100, 0.08, 12)
    frames = [int(i % 97 == 3) for i in range(1100)]
    cycles = make_cycles(samples, mask, frames)
    for phase in (0, 1, 62, 63):
        result = model.simulate(cycles, phase, model.TapSet(gen_cases.PROFILE_A, 2))
        assert len(result.output) == len(cycles) + 266
        for cycle, (valid, frame, data) in enumerate(result.output):
            source = cycle - 266
            if 0 <= source < len(cycles) and cycles[source][0]:
                assert valid == 1 and frame == cycles[source][1], f"cycle {cycle}"
                assert model.signed(data, 6) != 0 and model.signed(data >> 6, 6) != 0
            else:
                assert (valid, frame, data) == (0, 0, 0), f"cycle {cycle}"


def test_seed_reaches_symbol_before_long_gap():
    print("symbol before a gap longer than the merge window")
    case = model.load_case(CASE_DIR / "gaps")
    result = model.simulate_case(case)
    cycles = case["cycles"]
    sample_cycles = [cycle for cycle, (valid, _, _) in enumerate(cycles) if valid]
    long_gaps = [(a, b) for a, b in zip(sample_cycles, sample_cycles[1:]) if b - a > 129]
    assert long_gaps, "the gaps case needs a gap longer than 128 cycles"
    cycle = long_gaps[0][0]
    slot = case["phase"] + cycle
    best, second, seed = result.window_ends[slot // 64 + 1]
    assert seed < 15, "the stream must hold a near tie before the long gap"
    llrs = result.decoded[slot][1:]
    assert min(abs(llr) for llr in llrs) == 2 * seed + 1


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_matches_model(name):
    print(f"case {name} against the model")
    case = model.load_case(CASE_DIR / name)
    result = model.simulate_case(case)
    assert model.output_words(result) == case["expected"]
    cycles = case["cycles"]
    apply_cycle = case["apply_cycle"]
    if case["apply_mode"] == model.APPLY_AT_FRAME:
        quiet = cycles[apply_cycle - 48:apply_cycle]
        assert not any(valid and frame for valid, frame, _ in quiet)
        assert (result.apply_sample is None) == (case["stop_cycle"] is not None)
    if case["apply_mode"] == model.APPLY_AT_ONCE:
        assert not any(valid for valid, _, _ in cycles[apply_cycle - 48:apply_cycle])
        assert result.apply_sample is not None


@pytest.mark.parametrize("depth", [23, 25])
def test_cases_resolve_competitor_depth(depth, monkeypatch):
    print(f"long_events case against a list of {depth} competitors")
    case = model.load_case(CASE_DIR / "long_events")
    monkeypatch.setattr(model, "COMPETITORS", depth)
    produced = model.output_words(model.simulate_case(case))
    assert sum(a != b for a, b in zip(produced, case["expected"])) > 0


# Revision 2

def test_id_by_version():
    print("ID of both revisions")
    assert model.id_value(1, 10) == 0x5253010A
    assert model.id_value(2, 10) == 0x5253020A
    with pytest.raises(ValueError):
        model.id_value(3, 10)


def test_llr_formats_bit_by_bit():
    print("both LLR formats of every value")
    for magnitude in range(1, 32, 2):
        for llr in (magnitude, -magnitude):
            twos = model.llr_bits(llr, 0)
            sign_magnitude = model.llr_bits(llr, 1)
            assert model.signed(twos, 6) == llr
            assert decode_sign_magnitude(sign_magnitude) == llr
            assert sign_magnitude >> 5 == (llr < 0)
            assert sign_magnitude & 0x1F == magnitude
            assert twos ^ sign_magnitude == (0b011110 if llr < 0 else 0), f"LLR {llr}"


def stream_in_both_formats(version=2):
    symbols, samples = noisy_stream(80, 1500, 6, gen_cases.PROFILE_B)
    mask = random_mask(81, 1500, 0.05, 9)
    frames = [int(i % 211 == 5) for i in range(1500)]
    cycles = make_cycles(samples, mask, frames)
    results = []
    for llr_sm in (0, 1):
        tap_set = model.TapSet(gen_cases.PROFILE_B, 2, llr_sm)
        results.append(model.simulate(cycles, 21, tap_set, version=version))
    return results


def test_sign_magnitude_differs_only_in_bits_4_to_1_of_negative_llrs():
    print("sign and magnitude against two's complement, pair by pair")
    twos, sign_magnitude = stream_in_both_formats()
    assert len(twos.output) == len(sign_magnitude.output)
    negative_lanes = 0
    empty = 0
    for (valid_a, frame_a, word_a), (valid_b, frame_b, word_b) in zip(twos.output,
                                                                      sign_magnitude.output):
        assert (valid_a, frame_a) == (valid_b, frame_b)
        if not valid_a:
            assert word_a == 0 and word_b == 0, "an empty slot must stay 0"
            empty += 1
            continue
        difference, negative = lane_differences(word_a, word_b)
        assert difference & ~FORMAT_BITS == 0
        for lane in range(2):
            lane_bits = difference >> (6 * lane) & 0x3F
            assert lane_bits == (0b011110 if negative[lane] else 0)
            negative_lanes += negative[lane]
    assert negative_lanes > 500 and empty > 50
    for sample in sign_magnitude.samples:
        data = sample["data"]
        decoded = (decode_sign_magnitude(data & 0x3F), decode_sign_magnitude(data >> 6))
        assert decoded == sample["llr"], f"slot {sample['slot']}"


def test_version_1_ignores_llr_sm():
    print("LLR_SM has no effect in revision 1")
    twos, written_one = stream_in_both_formats(version=1)
    assert model.output_words(twos) == model.output_words(written_one)
    revision2, _ = stream_in_both_formats(version=2)
    assert model.output_words(revision2) == model.output_words(twos)


@pytest.mark.parametrize("mode", [model.APPLY_AT_FRAME, model.APPLY_AT_ONCE])
def test_format_switches_two_edges_after_the_copy(mode):
    print(f"format change in mid-stream, apply mode {mode}")
    symbols, samples = noisy_stream(90, 1200, 7, gen_cases.PROFILE_A)
    mask = [1] * 700 + [0] * 48 + [1] * 450
    frames = [0] * len(mask)
    frames[760] = 1
    cycles = make_cycles(samples, mask, frames)
    taps0 = model.TapSet(gen_cases.PROFILE_A, 3, 0)
    taps1 = model.TapSet(gen_cases.PROFILE_B, 1, 1)
    switched = model.simulate(cycles, 12, taps0, taps1, mode, 748, version=2)
    plain = model.simulate(cycles, 12, taps0, model.TapSet(gen_cases.PROFILE_B, 1, 0), mode,
                           748, version=2)
    take = switched.apply_cycle
    assert take == (748 if mode == model.APPLY_AT_ONCE else 760)

    # Pairs leaving from edge take + 3 on are in sign and magnitude, older ones not
    converted = 0
    for cycle, ((valid, frame, word), (_, _, plain_word)) in enumerate(zip(switched.output,
                                                                           plain.output)):
        if not valid:
            assert word == 0
            continue
        if cycle < take + 3:
            assert word == plain_word, f"cycle {cycle} changed format early"
        else:
            expected = plain_word
            for lane in range(2):
                if plain_word >> (6 * lane + 5) & 1:
                    expected ^= 0b011110 << (6 * lane)
            assert word == expected, f"cycle {cycle} kept the old format"
            converted += expected != plain_word
    assert switched.output[take + 2][0] and switched.output[take + 3][0]
    assert converted > 100

    # Samples in flight at the take leave in the new format
    in_flight = [sample for sample in switched.samples if take - 263 <= sample["cycle"] <= take]
    assert in_flight and all(sample["sign_magnitude"] == 1 for sample in in_flight)
    assert all(sample["sign_magnitude"] == 0 for sample in switched.samples
               if sample["cycle"] < take - 263)


def test_stopped_apply_gives_each_stream_its_own_format():
    print("format change with the stream stopped")
    symbols, samples = noisy_stream(95, 1300, 7, gen_cases.PROFILE_C)
    cycles = make_cycles(samples, [1] * 1300)
    taps0 = model.TapSet(gen_cases.PROFILE_C, 2, 1)
    taps1 = model.TapSet(gen_cases.PROFILE_C, 2, 0)
    result = model.simulate_stopped(cycles, 33, taps0, taps1, 700, version=2)
    first, second = model.stream_parts(result)
    assert second.phase == (33 + 700) % 64
    assert all(sample["sign_magnitude"] == 1 for sample in first.samples)
    assert all(sample["sign_magnitude"] == 0 for sample in second.samples)
    assert len(model.output_words(result)) == 1300
    with pytest.raises(ValueError):
        model.simulate(cycles, 33, taps0, taps1, model.APPLY_STOPPED_ONCE, 700, version=2)


def test_r2_case_heads():
    print("revision 2 case heads")
    for name in R2_CASE_NAMES:
        lines = (CASE_DIR / f"{name}.head.hex").read_text().split()
        assert len(lines) == 10, name
        case = model.load_case(CASE_DIR / name)
        assert case["version"] == 2
        if case["apply_mode"] == model.APPLY_NONE:
            assert case["tap_set0"].llr_sm == case["tap_set1"].llr_sm
        else:
            assert case["tap_set0"].llr_sm != case["tap_set1"].llr_sm, f"{name} changes no format"
    for name in R1_CASE_NAMES + STOP_CASE_NAMES:
        assert len((CASE_DIR / f"{name}.head.hex").read_text().split()) == 8, name


def test_r2_high_snr_sm_is_high_snr_in_sign_and_magnitude():
    print("r2_high_snr_sm against the revision 1 case file")
    twos = model.load_case(CASE_DIR / "high_snr")["expected"]
    sign_magnitude = model.load_case(CASE_DIR / "r2_high_snr_sm")["expected"]
    assert len(twos) == len(sign_magnitude)
    negative = 0
    for word_a, word_b in zip(twos, sign_magnitude):
        for lane in range(2):
            bits_a = word_a >> (6 * lane) & 0x3F
            bits_b = word_b >> (6 * lane) & 0x3F
            assert decode_sign_magnitude(bits_b) == model.signed(bits_a, 6)
            negative += bits_a >> 5
        assert word_a >> 12 == word_b >> 12
    assert negative > 500


@pytest.mark.parametrize("name", ["r2_frame_running", "r2_once_running"])
def test_r2_running_cases_switch_among_valid_pairs(name):
    print(f"{name}: format change falls among valid pairs with negative LLRs")
    case = model.load_case(CASE_DIR / name)
    result = model.simulate_case(case)
    switch = result.first_new_format
    assert switch is not None
    assert result.output[switch - 1][0] and result.output[switch][0]
    for side in (range(switch - 8, switch), range(switch, switch + 8)):
        assert any(result.output[cycle][2] & 0x820 for cycle in side), f"{name} near {switch}"
    estimated_old = [sample for sample in result.samples
                     if sample["cycle"] <= result.apply_cycle + 2 and sample["out_cycle"] >= switch]
    assert len(estimated_old) > 200
    assert all(sample["sign_magnitude"] == case["tap_set1"].llr_sm for sample in estimated_old)


# Stream stop

def last_valid_cycle(cycles):
    return max(cycle for cycle, (valid, _, _) in enumerate(cycles) if valid)


@pytest.mark.parametrize("name", STOP_CASE_NAMES + R2_STOP_CASE_NAMES)
def test_stop_case_shape(name):
    print(f"{name}: stop after the last line, last sample decided other than state 0")
    case = model.load_case(CASE_DIR / name)
    cycles = case["cycles"]
    assert case["stop_cycle"] == len(cycles)
    last = last_valid_cycle(cycles)
    delay = len(cycles) - 1 - last
    if name.startswith("stop_front"):
        assert (case["phase"] + last) % model.WINDOW == 0
        assert delay == int(name.rsplit("_", 1)[1])
    elif name != "stop_apply":
        assert (case["phase"] + last) % model.WINDOW == model.WINDOW - 1
        assert delay == int(name.rsplit("_", 1)[1])
    result = model.simulate_case(case)
    assert result.samples[-1]["state"] != 0


def primed_difference(case):
    """Pairs that a priming stop changes, by index."""
    kept = model.output_words(model.simulate_case(case))
    primed = model.output_words(model.simulate_case(case, primed_stop=True))
    assert len(kept) == len(primed)
    return [index for index, (a, b) in enumerate(zip(kept, primed)) if a != b]


@pytest.mark.parametrize("name", STOP_CASE_NAMES)
def test_primed_stop_changes_pairs_only_up_to_two_windows(name):
    print(f"{name}: a priming stop against the rule")
    case = model.load_case(CASE_DIR / name)
    cycles = case["cycles"]
    last_slot = case["phase"] + last_valid_cycle(cycles)
    stop_slot = case["phase"] + case["stop_cycle"]
    changed = primed_difference(case)
    reaches_last = stop_slot <= model.WINDOW * (last_slot // model.WINDOW) + 2 * model.WINDOW - 1
    assert bool(changed) == reaches_last
    if reaches_last:
        result = model.simulate_case(case, primed_stop=True)
        assert result.samples[-1]["llr"] == (1, 31)
        assert result.samples[-1]["state"] == 0


def test_primed_stop_decides_the_last_sample_as_state_0():
    print("a priming stop: the last pair is +1, +31 whatever the samples say")
    tap_set = model.TapSet(CLEAN_PROFILE, 2)
    symbols, samples = noisy_stream(91, 400, 12, tap_set.taps)
    cycles = make_cycles(samples, [1] * 400)
    forced = 0
    for cut in range(150, 400, 9):
        stopped = cycles[:cut]
        kept = model.simulate(stopped, 5, tap_set)
        primed = model.simulate(stopped, 5, tap_set, prime_cycle=cut)
        assert primed.samples[-1]["llr"] == (1, 31)
        assert len(primed.samples) == len(kept.samples) == cut
        forced += kept.samples[-1]["state"] != 0
        far = model.simulate(cycles[:cut] + [(0, 0, 0)] * 128, 5, tap_set, prime_cycle=cut + 128)
        assert model.output_words(far) == model.output_words(kept)
    assert forced > 10


def test_prime_rejects_samples_after_the_stop():
    print("a valid cycle after the stop is an error")
    tap_set = model.TapSet(CLEAN_PROFILE, 2)
    _, samples = noisy_stream(92, 10, None, tap_set.taps)
    with pytest.raises(ValueError):
        model.simulate(make_cycles(samples, [1] * 10), 0, tap_set, prime_cycle=5)


# Restart after a stop

def restart_reference(cycles, phase, tap_set, stopped):
    """Pairs of the stream before the stop, continued with empty slots, then those of the
    stream after the restart on its own, each from a fresh start."""
    stop, restart = stopped
    first = model.simulate(cycles[:stop], phase, tap_set)
    second = model.simulate(cycles[restart:], (phase + restart) % model.WINDOW, tap_set)
    return model.output_words(first), model.output_words(second)


def least_distance(phase, last_cycle, stop):
    """Least restart distance for a last sample at last_cycle and a stop at stop."""
    position = (phase + last_cycle) % model.WINDOW
    return RESTART_DISTANCE - position - (stop - 1 - last_cycle)


@pytest.mark.parametrize("name", RESTART_CASE_NAMES)
def test_restart_case_against_the_rule(name):
    print(f"{name}: restart at or below the least distance")
    case = model.load_case(CASE_DIR / name)
    stop, restart = case["stopped"]
    cycles = case["cycles"]
    last = last_valid_cycle(cycles[:stop])
    assert restart - stop == int(name.rsplit("_", 1)[1])
    assert cycles[restart][0] == 1
    position, delay = (0, 0) if "front" in name else (30, 20) if "mid" in name else (63, 0)
    assert (case["phase"] + last) % model.WINDOW == position
    assert stop - 1 - last == delay
    before, after = restart_reference(cycles, case["phase"], case["tap_set0"], (stop, restart))
    produced = model.output_words(model.simulate_case(case))
    assert produced[len(before):] == after
    changed = [index for index, (a, b) in enumerate(zip(before, produced)) if a != b]
    if restart - stop >= least_distance(case["phase"], last, stop):
        assert not changed
    else:
        assert changed and min(changed) >= len(before) - 64


def test_restart_distance_rule():
    print("restart sweep: no pair before the stop changes from the least distance on")
    tap_set = model.TapSet(CLEAN_PROFILE, 2)
    _, samples = noisy_stream(93, 600, 10, tap_set.taps)
    below_changed = 0
    for phase, count, delay in [(5, 250, 0), (9, 230, 3), (40, 200, 20), (63, 260, 0),
                                (17, 240, 70), (30, 210, 130)]:
        last = count - 1
        stop = count + delay
        bound = least_distance(phase, last, stop)
        for distance in sorted({7, bound - 2, bound - 1, bound, bound + 1, bound + 40}):
            if distance < 7:
                continue
            restart = stop + distance
            mask = [1] * count + [0] * (restart - count) + [1] * 200
            cycles = make_cycles(samples, mask)
            before, after = restart_reference(cycles, phase, tap_set, (stop, restart))
            produced = model.output_words(model.simulate(cycles, phase, tap_set,
                                                         stopped=(stop, restart)))
            assert produced[len(before):] == after
            kept = produced[:len(before)] == before
            if distance >= bound:
                assert kept, (phase, delay, distance)
            elif distance == bound - 1:
                below_changed += not kept
    assert below_changed >= 3


def test_stop_rejects_samples_while_stopped():
    print("a valid cycle while the stream is stopped is an error")
    tap_set = model.TapSet(CLEAN_PROFILE, 2)
    _, samples = noisy_stream(94, 20, None, tap_set.taps)
    with pytest.raises(ValueError):
        model.simulate(make_cycles(samples, [1] * 20), 0, tap_set, stopped=(5, 12))


def test_generator_reproduces_cases(tmp_path):
    print("generator output against the committed cases")
    gen_cases.main(["--out", str(tmp_path)])
    written = sorted(path.name for path in tmp_path.iterdir())
    assert len(written) == 4 * len(CASE_NAMES)
    for name in written:
        assert filecmp.cmp(tmp_path / name, CASE_DIR / name, shallow=False), name
