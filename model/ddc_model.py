"""Bit-exact reference model of one band of the down-converter datapath."""

from fir_design import FIR_TAPS, fir_coefficients

SAMPLES_PER_WORD = 4
SAMPLE_BITS = 8

COSINE = (256, 237, 181, 98, 0, -98, -181, -237, -256, -237, -181, -98, 0, 98, 181, 237)
SINE = (0, 98, 181, 237, 256, 237, 181, 98, 0, -98, -181, -237, -256, -237, -181, -98)

H7 = (-1, 0, 9, 16, 9, 0, -1)
H11 = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)

MIXER_SHIFT, MIXER_WIDTH = 4, 12
HB1_SHIFT, HB1_WIDTH = 4, 13
HB2_SHIFT, HB2_WIDTH = 4, 14
HB3_SHIFT, HB3_WIDTH = 8, 15
FIR_SHIFT, FIR_WIDTH = 14, 15
OUTPUT_BITS, OUTPUT_WIDTH = 7, 8

FLAG_MIXER = 1 << 0
FLAG_HB1 = 1 << 1
FLAG_HB2 = 1 << 2
FLAG_HB3 = 1 << 3
FLAG_FIR = 1 << 4
FLAG_OUTPUT = 1 << 5

COUNT_LIMIT = 0xFFFF


def requantize(value, shift, width):
    """RQ(v, s, W): returns the result and whether it saturated."""
    if shift > 0:
        magnitude = (abs(value) + (1 << (shift - 1))) >> shift
        rounded = magnitude if value >= 0 else -magnitude
    else:
        rounded = value
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if rounded > high:
        return high, True
    if rounded < low:
        return low, True
    return rounded, False


def unpack_words(words):
    samples = []
    for word in words:
        for position in range(SAMPLES_PER_WORD):
            byte = (word >> (SAMPLE_BITS * position)) & 0xFF
            samples.append(byte - 256 if byte & 0x80 else byte)
    return samples


def pack_samples(samples):
    if len(samples) % SAMPLES_PER_WORD:
        raise ValueError("sample count must be a multiple of four")
    words = []
    for start in range(0, len(samples), SAMPLES_PER_WORD):
        word = 0
        for position in range(SAMPLES_PER_WORD):
            sample = samples[start + position]
            if not -128 <= sample <= 127:
                raise ValueError(f"sample {sample} is outside 8 bits")
            word |= (sample & 0xFF) << (SAMPLE_BITS * position)
        words.append(word)
    return words


def mix(samples, lo):
    in_phase, quadrature = [], []
    saturated = False
    for n, sample in enumerate(samples):
        index = (lo * n) % 16
        value_i, flag_i = requantize(sample * COSINE[index], MIXER_SHIFT, MIXER_WIDTH)
        value_q, flag_q = requantize(-sample * SINE[index], MIXER_SHIFT, MIXER_WIDTH)
        in_phase.append(value_i)
        quadrature.append(value_q)
        saturated |= flag_i or flag_q
    return in_phase, quadrature, saturated


def decimate(samples, coeffs, shift, width):
    # indexed at its own rate, every stage takes inputs 2j + 1 - i for output j and tap i
    taps = [(index, coeff) for index, coeff in enumerate(coeffs) if coeff != 0]
    outputs = []
    saturated = False
    for j in range(len(samples) // 2):
        newest = 2 * j + 1
        total = 0
        for index, coeff in taps:
            if newest - index >= 0:
                total += coeff * samples[newest - index]
        value, flag = requantize(total, shift, width)
        outputs.append(value)
        saturated |= flag
    return outputs, saturated


def decimate_complex(in_phase, quadrature, coeffs, shift, width):
    out_i, flag_i = decimate(in_phase, coeffs, shift, width)
    out_q, flag_q = decimate(quadrature, coeffs, shift, width)
    return out_i, out_q, flag_i or flag_q


def run_band(words, lo, shift, taps=FIR_TAPS):
    """Returns the (I, Q) output samples, output m for n = 16m + 15, and the six flags."""
    outputs, flags, _ = run_band_events(words, lo, shift, taps)
    return outputs, flags


def run_band_events(words, lo, shift, taps=FIR_TAPS):
    """As run_band, with a third list that tells for each output sample whether it saturated (a sat_out event)."""
    if not 0 <= lo <= 15:
        raise ValueError(f"LO multiple must be 0 to 15, got {lo}")
    if not 0 <= shift <= 7:
        raise ValueError(f"output shift must be 0 to 7, got {shift}")
    flags = 0

    # mixer
    stream_i, stream_q, saturated = mix(unpack_words(words), lo)
    flags |= FLAG_MIXER if saturated else 0

    # half-bands and channel FIR
    stages = (
        (H7, HB1_SHIFT, HB1_WIDTH, FLAG_HB1),
        (H7, HB2_SHIFT, HB2_WIDTH, FLAG_HB2),
        (H11, HB3_SHIFT, HB3_WIDTH, FLAG_HB3),
        (tuple(fir_coefficients(taps)), FIR_SHIFT, FIR_WIDTH, FLAG_FIR),
    )
    for coeffs, stage_shift, width, flag in stages:
        stream_i, stream_q, saturated = decimate_complex(stream_i, stream_q, coeffs, stage_shift, width)
        flags |= flag if saturated else 0

    # output requantizer
    outputs = []
    events = []
    for value_i, value_q in zip(stream_i, stream_q):
        out_i, flag_i = requantize(value_i, OUTPUT_BITS - shift, OUTPUT_WIDTH)
        out_q, flag_q = requantize(value_q, OUTPUT_BITS - shift, OUTPUT_WIDTH)
        outputs.append((out_i, out_q))
        events.append(flag_i or flag_q)
        flags |= FLAG_OUTPUT if flag_i or flag_q else 0
    return outputs, flags, events


def count_next(count, event, clear):
    """One edge of a band's sat_out count: a clear keeps only the event of its own edge, and the count stops at
    0xFFFF."""
    if clear:
        return 1 if event else 0
    if event and count < COUNT_LIMIT:
        return count + 1
    return count


def saturation_count(events, count=0):
    """The count after the given events, one edge each, with no clear."""
    for event in events:
        count = count_next(count, event, False)
    return count
