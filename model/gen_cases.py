"""Writes the testbench stimulus and expected band outputs into tests/cases/."""

import argparse
import math
import pathlib
import random
import sys

from ddc_model import FIR_SHIFT, FIR_WIDTH, H7, H11, HB1_SHIFT, HB1_WIDTH, HB2_SHIFT, HB2_WIDTH, HB3_SHIFT, HB3_WIDTH
from ddc_model import decimate, mix, pack_samples, requantize, run_band_events, saturation_count
from fir_design import FIR_TAPS, fir_coefficients

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

LEADING_WORDS = 384
TRAILING_WORDS = 256
MARK_BIT = 1 << 32

NOISE_SEED = 24
ROUNDING_SEED = 3
BOUNDARY_SEED = 60
THRESHOLD_SEED = 11
THRESHOLD_WINDOWS = 16


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def frame(body, words):
    """Places body samples between the leading and trailing zeros of a stimulus of the given length."""
    data_samples = 4 * (words - LEADING_WORDS - TRAILING_WORDS)
    if len(body) > data_samples:
        raise ValueError("case body is longer than its stimulus")
    body = body + [0] * (data_samples - len(body))
    return [0] * (4 * LEADING_WORDS) + body + [0] * (4 * TRAILING_WORDS)


def noise_samples(words):
    # Box-Muller on random(), the one generator whose sequence Python keeps across versions
    generator = random.Random(NOISE_SEED)
    body = []
    for _ in range(4 * (words - LEADING_WORDS - TRAILING_WORDS)):
        radius = math.sqrt(-2.0 * math.log(1.0 - generator.random()))
        value = 24.0 * radius * math.cos(2.0 * math.pi * generator.random())
        body.append(max(-128, min(127, round_half_away(value))))
    return frame(body, words)


def alternating_samples(words):
    samples = frame([], words)
    for n in range(4 * LEADING_WORDS, 4 * (words - TRAILING_WORDS)):
        samples[n] = 100 if n % 2 == 0 else -100
    return samples


def fullscale_samples(words):
    gap = [0] * (4 * 128)

    # k = 0: square wave of period 24 samples, whose overshoot saturates HB1, HB2 and HB3
    # while its fundamental falls in the channel FIR's stopband
    square = [127 if n % 24 < 12 else -127 for n in range(4 * 256)]

    # k = 4 and 8: -128 on samples n = 4j + 1 meets S = 256 (k = 4) and C = -256 (k = 8)
    mixer = [-128 if n % 4 == 1 else 0 for n in range(4 * 64)]

    # k = 8: after the mixer, a level of -100 with 3-sample pulses to +127 that saturate HB1 only
    pulses = []
    for n in range(4 * 256):
        mixed = 127 if n % 32 in (1, 2, 3) else -100
        pulses.append(mixed if n % 2 == 0 else -mixed)

    # k = 0: a level of 100 saturates the output at shift 1 but not at shift 0
    level = [100] * (4 * 128)

    # k = 0: a full-scale step, whose overshoot in the channel FIR saturates it
    step = [127] * (4 * 64)

    # every part is a whole number of words, so n above is also the phase of the absolute index
    return frame(square + gap + mixer + gap + pulses + gap + level + gap + step, words)


def rounding_samples(words):
    generator = random.Random(ROUNDING_SEED)
    body = [int(7 * generator.random()) - 3 for _ in range(4 * (words - LEADING_WORDS - TRAILING_WORDS))]
    return frame(body, words)


def boundary_samples(words):
    gap = [0] * (4 * 128)

    # every value on every sample position in all four word phases: position j of word w
    # carries (w // 4 + 64 j) mod 256 - 128, so k = 1 meets each value with every LO index
    ramp = [(n // 16 + 64 * (n % 4)) % 256 - 128 for n in range(4 * 1024)]

    # k = 0: steps up to 127 whose overshoot puts the FIR sum at 16383.14, 16382.59 and 16383.83
    # output LSB, just below the positive limit, rounded up onto it, and rounded up past it
    steps = []
    for first, offset in ((45, 0), (29, 1), (28, 1)):
        steps += [first] * (256 + offset) + [127] * (256 - offset)

    # Gaussian noise, sigma 60 LSB and clipped
    generator = random.Random(BOUNDARY_SEED)
    noise = []
    for _ in range(4 * 512):
        radius = math.sqrt(-2.0 * math.log(1.0 - generator.random()))
        value = 60.0 * radius * math.cos(2.0 * math.pi * generator.random())
        noise.append(max(-128, min(127, round_half_away(value))))

    # k = 0: a square wave between both limits with a half period of 13 samples, whose edges fall
    # on every sample phase, so HB1 saturates both ways on both of its outputs
    square = [127 if (n // 13) % 2 == 0 else -128 for n in range(4 * 260)]

    return frame(ramp + gap + steps + square + noise + threshold_windows(), words)


def threshold_windows():
    # windows of small integers, each the 256 samples ending on an output's newest sample, kept where
    # the FIR sum at k = 0 lies within 2^5 of a rounding threshold and the output fits at s = 7,
    # so a carry of that weight lost or added anywhere in the FIR sum changes the port value
    generator = random.Random(THRESHOLD_SEED)
    samples = [int(7 * generator.random()) - 3 for _ in range(4 * 32768)]
    stream, _, _ = mix(samples, 0)
    stages = ((H7, HB1_SHIFT, HB1_WIDTH), (H7, HB2_SHIFT, HB2_WIDTH), (H11, HB3_SHIFT, HB3_WIDTH))
    for coeffs, shift, width in stages:
        stream, _ = decimate(stream, coeffs, shift, width)
    sums, _ = decimate(stream, tuple(fir_coefficients(FIR_TAPS)), 0, 64)
    half = 1 << (FIR_SHIFT - 1)
    windows = []
    for output, total in enumerate(sums[16:], start=16):
        value, _ = requantize(total, FIR_SHIFT, FIR_WIDTH)
        if abs(abs(total) % (2 * half) - half) < 32 and abs(value) <= 127:
            windows += samples[16 * output - 240:16 * output + 16]
        if len(windows) == 256 * THRESHOLD_WINDOWS:
            return windows
    raise ValueError("too few threshold windows")


NOISE_CONFIGS = [(lo, 2) for lo in range(16)] + [(6, 3), (13, 1), (5, 7), (10, 0)]

# name, words, samples, marked words, (k, s) configurations, description
CASE_TABLE = (
    ("noise", 4096, noise_samples, (1000, 1001, 1006, 1011, 1500, 2003, 2500, 3001, 3502), NOISE_CONFIGS,
     "Gaussian noise, sigma 24 LSB"),
    ("alternating", 2048, alternating_samples, (), [(lo, 0) for lo in (0, 4, 7, 8, 9, 12)] + [(8, 1)],
     "x[n] = 100 (-1)^n"),
    ("fullscale", 2048, fullscale_samples, (), [(0, 0), (0, 1), (4, 0), (8, 0), (8, 3), (2, 0)],
     "square wave, -128 spikes, pulses, level, step"),
    ("rounding", 1024, rounding_samples, (), [(0, 7), (1, 7), (15, 7), (8, 5)],
     "uniform integers -3 to 3"),
    ("boundary", 3972, boundary_samples, (), [(0, 0), (0, 7), (1, 2), (4, 2), (8, 2)],
     "ramp, steps to the FIR limit, square wave, noise sigma 60 LSB, FIR rounding thresholds"),
)


def config_text(configs):
    parts = [f"({lo}, {shift})" for lo, shift in configs]
    full_sweeps = {shift for _, shift in configs if [lo for lo, s in configs if s == shift] == list(range(16))}
    for shift in full_sweeps:
        parts = [part for part in parts if not part.endswith(f", {shift})")]
        parts.insert(0, f"k = 0 to 15 at s = {shift}")
    return ", ".join(parts)


def readme_text(rows):
    header = ("case", "words", "leading zeros", "trailing zeros", "marked words", "expected (k, s)", "stimulus")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    lines = [
        "Test cases",
        "==========",
        "",
        "The files in this folder are generated by model/gen_cases.py from the reference model. "
        "``make cases`` writes them and ``python3 model/gen_cases.py --check`` fails if any differs.",
        "",
        "``NAME_adc.hex`` holds word k of the stimulus on line k as 9 hex digits, with ``adc_mark`` in bit 32 "
        "and ``adc_data`` in bits 31:0. "
        f"Every stimulus starts with {LEADING_WORDS} words of zeros and ends with {TRAILING_WORDS}, "
        "so the bands can be started during the leading zeros and the flags read after the tail.",
        "",
        "``NAME_kK_sS.hex`` holds output sample m of a band with LO multiple K and output shift S on line m, "
        "as 4 hex digits {I[7:0], Q[7:0]}, for m = 0 to words / 4 - 1. "
        "It is computed over the whole stimulus, with samples before word 0 taken as zero. "
        "``NAME_kK_sS_flags.hex`` holds the six saturation flags of that run as 2 hex digits "
        "(bit 0 mixer to bit 5 output). "
        "``NAME_kK_sS_count.hex`` holds the band's saturation count after the whole stimulus on its first line, "
        "and then the number m of every output sample that saturates (a ``sat_out`` event), in ascending order, "
        "each as 4 hex digits.",
        "",
        rule,
        line(header),
        rule,
    ]
    lines += [line(row) for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def build_outputs():
    outputs = {}
    rows = []
    for name, words, make_samples, marks, configs, description in CASE_TABLE:
        stimulus = pack_samples(make_samples(words))
        if len(stimulus) != words:
            raise ValueError(f"{name}: {len(stimulus)} words, expected {words}")
        marked = set(marks)
        lines = [f"{word | (MARK_BIT if index in marked else 0):09x}" for index, word in enumerate(stimulus)]
        outputs[f"{name}_adc.hex"] = "\n".join(lines) + "\n"

        for lo, shift in configs:
            samples, flags, events = run_band_events(stimulus, lo, shift)
            lines = [f"{out_i & 0xFF:02x}{out_q & 0xFF:02x}" for out_i, out_q in samples]
            outputs[f"{name}_k{lo}_s{shift}.hex"] = "\n".join(lines) + "\n"
            outputs[f"{name}_k{lo}_s{shift}_flags.hex"] = f"{flags:02x}\n"
            lines = [f"{saturation_count(events):04x}"] + [f"{index:04x}" for index, event in enumerate(events) if event]
            outputs[f"{name}_k{lo}_s{shift}_count.hex"] = "\n".join(lines) + "\n"

        mark_text = ", ".join(str(mark) for mark in marks) if marks else "none"
        rows.append((name, str(words), str(LEADING_WORDS), str(TRAILING_WORDS), mark_text,
                     config_text(configs), description))
    outputs["README.rst"] = readme_text(rows)
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail if the committed files differ")
    args = parser.parse_args()
    outputs = build_outputs()

    if not args.check:
        CASES.mkdir(parents=True, exist_ok=True)
        for name, text in outputs.items():
            (CASES / name).write_text(text)
        print(f"wrote {len(outputs)} files to {CASES.relative_to(ROOT)}")
        return 0

    stale = [name for name, text in outputs.items()
             if not (CASES / name).is_file() or (CASES / name).read_text() != text]
    if CASES.is_dir():
        stale += sorted(path.name for path in CASES.glob("*.hex") if path.name not in outputs)
    if stale:
        print("stale or missing case files: " + ", ".join(sorted(stale)))
        return 1
    print(f"{len(outputs)} case files match the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
