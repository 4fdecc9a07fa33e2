"""Self-checks of the reference model, run as a plain script."""

import math
import sys

from ddc_model import COSINE, H7, H11, SINE, count_next, pack_samples, requantize, run_band, run_band_events
from ddc_model import saturation_count
from fir_design import FIR_TAPS, FIR_TAPS_RANGE, fir_coefficients

failures = []


def expect(name, got, wanted):
    if got != wanted:
        failures.append(name)
        print(f"FAIL {name}: got {got}, expected {wanted}")


def check_requantizer():
    # ties at half an LSB round away from zero
    expect("RQ(+8, 4, 12)", requantize(8, 4, 12), (1, False))
    expect("RQ(+7, 4, 12)", requantize(7, 4, 12), (0, False))
    expect("RQ(-8, 4, 12)", requantize(-8, 4, 12), (-1, False))
    expect("RQ(-7, 4, 12)", requantize(-7, 4, 12), (0, False))
    expect("RQ(+24, 4, 12)", requantize(24, 4, 12), (2, False))
    expect("RQ(-24, 4, 12)", requantize(-24, 4, 12), (-2, False))
    expect("RQ(+1, 1, 8)", requantize(1, 1, 8), (1, False))
    expect("RQ(-1, 1, 8)", requantize(-1, 1, 8), (-1, False))

    # saturation at both ends
    expect("RQ(+2047, 0, 12)", requantize(2047, 0, 12), (2047, False))
    expect("RQ(+2048, 0, 12)", requantize(2048, 0, 12), (2047, True))
    expect("RQ(-2048, 0, 12)", requantize(-2048, 0, 12), (-2048, False))
    expect("RQ(-2049, 0, 12)", requantize(-2049, 0, 12), (-2048, True))
    expect("RQ(+16319, 7, 8)", requantize(16319, 7, 8), (127, False))
    expect("RQ(+16320, 7, 8)", requantize(16320, 7, 8), (127, True))
    expect("RQ(-16447, 7, 8)", requantize(-16447, 7, 8), (-128, False))
    expect("RQ(-16448, 7, 8)", requantize(-16448, 7, 8), (-128, True))

    # s = 0 passes the value unchanged
    expect("RQ(-77, 0, 8)", requantize(-77, 0, 8), (-77, False))
    expect("RQ(+77, 0, 8)", requantize(77, 0, 8), (77, False))

    # the hardware form, rounding constant one less for a negative value and an arithmetic shift
    mismatches = []
    for shift in range(1, 15):
        for value in range(-3 << shift, 3 << shift):
            constant = (1 << (shift - 1)) - (1 if value < 0 else 0)
            if requantize(value, shift, 20)[0] != (value + constant) >> shift:
                mismatches.append((value, shift))
    expect("RQ against the hardware form", mismatches[:4], [])


def check_mixer():
    for index in range(16):
        angle = 2 * math.pi * index / 16
        expect(f"C({index})", COSINE[index], round(256 * math.cos(angle)))
        expect(f"S({index})", SINE[index], round(256 * math.sin(angle)))

    # x = -128 on C = -256 (I) or S = +256 (Q) is the only saturating product
    expect("RQ(-128 * -256, 4, 12)", requantize(-128 * -256, 4, 12), (2047, True))
    expect("RQ(128 * 256, 4, 12)", requantize(-(-128) * 256, 4, 12), (2047, True))
    saturating = []
    for sample in range(-128, 128):
        for index in range(16):
            if requantize(sample * COSINE[index], 4, 12)[1]:
                saturating.append(("I", sample, COSINE[index]))
            if requantize(-sample * SINE[index], 4, 12)[1]:
                saturating.append(("Q", sample, SINE[index]))
    expect("saturating mixer products", sorted(saturating), [("I", -128, -256), ("Q", -128, 256)])

    # band flag for x = -128 on odd samples at LO multiple 8
    words = pack_samples([0, -128] * 32)
    expect("mixer flag at k = 8", run_band(words, 8, 0)[1] & 1, 1)
    expect("mixer flag at k = 0", run_band(words, 0, 0)[1] & 1, 0)


def check_dc():
    # unit DC gain through the chain, so a constant c at k = 0 leaves as c * 2^s
    # the step from zero to -128 at the start overshoots every half-band and the channel FIR
    cases = ((37, 0, 37, 0), (37, 1, 74, 0), (-100, 0, -100, 0), (-128, 0, -128, 0x1E), (100, 2, 127, 0x20))
    for level, shift, wanted, wanted_flags in cases:
        outputs, flags = run_band(pack_samples([level] * 1024), 0, shift)
        expect(f"DC {level} at s = {shift}", set(outputs[32:]), {(wanted, 0)})
        expect(f"DC {level} at s = {shift} flags", flags, wanted_flags)


def check_coefficients():
    expect("H7 symmetric", H7, H7[::-1])
    expect("H11 symmetric", H11, H11[::-1])
    expect("H7 sum", sum(H7), 32)
    expect("H11 sum", sum(H11), 512)
    for taps in FIR_TAPS_RANGE:
        coeffs = fir_coefficients(taps)
        expect(f"FIR {taps} symmetric", coeffs, coeffs[::-1])
        expect(f"FIR {taps} sum", sum(coeffs), 16384)
    expect("FIR in use", len(fir_coefficients(FIR_TAPS)), FIR_TAPS)


def check_counts():
    # one edge of the count: events add one up to 0xFFFF, a clear keeps only its own edge's event
    expect("count 0 and an event", count_next(0, True, False), 1)
    expect("count 0 and no event", count_next(0, False, False), 0)
    expect("count 0xFFFE and an event", count_next(0xFFFE, True, False), 0xFFFF)
    expect("count 0xFFFF and an event", count_next(0xFFFF, True, False), 0xFFFF)
    expect("clear and an event", count_next(0x1234, True, True), 1)
    expect("clear and no event", count_next(0xFFFF, False, True), 0)
    expect("70000 events", saturation_count([True] * 70000), 0xFFFF)

    # a level of 100 at s = 2 saturates the output on every sample once the step has passed
    outputs, flags, events = run_band_events(pack_samples([100] * 1024), 0, 2)
    expect("DC 100 at s = 2 events", events[32:], [True] * (len(events) - 32))
    expect("DC 100 at s = 2 outputs", run_band(pack_samples([100] * 1024), 0, 2), (outputs, flags))
    outputs, flags, events = run_band_events(pack_samples([37] * 1024), 0, 1)
    expect("DC 37 at s = 1 events", saturation_count(events), 0)


def main():
    check_requantizer()
    check_mixer()
    check_dc()
    check_coefficients()
    check_counts()
    if failures:
        print(f"{len(failures)} check(s) failed")
        return 1
    print("all model checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
