#!/usr/bin/env python3
"""Reference model tests

Every test here has been seen to fail on a deliberate fault. Set MODEL_FAULT to one
of the names below to put that fault back into the model and watch the suite fail:

  segment_index    table indexed by the five bits after the leading one
  newton_rounding  inverse-root Newton step carried at 9 fractional bits
  table_entry      C0 of segment 5 one LSB high
  gram_order       Gram rows summed before a single saturation
  tie_position     pivot tie won by the lower position, not the lower column
  conj_wrap        saturation to -2^15, so conjugating -64.0 wraps
  orientation      entries read in the opposite order rounded before conjugation
  pivot_clamp      pivots that are not positive replaced by 1.0, not one LSB
  placeholder_perm placeholder R word without the identity permutation
  framing_index    index changes ignored while discarding
  framing_early    early TLAST drops the tone without a placeholder
  counter_wrap     counters wrap instead of stopping at all ones
"""

import contextlib
import io
import math
import os
import re
import sys
import tempfile
from pathlib import Path

import numpy as np

import gen_invsqrt_table
import gen_vectors
import qrd_model as model

ROOT = Path(__file__).resolve().parent.parent
LSB = 2.0**-9
FAULT = os.environ.get("MODEL_FAULT", "")


# deliberate faults

def fault_segment_of(x):
    octave = x >> 15
    if octave:
        return (x >> 10) & 31, (x >> 1) & 1023
    return (x >> 9) & 31, x & 1023


def fault_inverse_root(d):
    top = model.leading_one(d)
    shift = 14 - top if (14 - top) % 2 == 0 else 15 - top
    x = d << shift
    segment, offset, y0 = model.first_estimate(x)
    square = model.rnd(y0 * y0, 23)
    product = model.rnd(x * square, 15)
    correction = 3 * 2**9 - product
    y1 = model.rnd(y0 * correction, 10)
    return model.InverseRoot(d, shift, x, segment, offset, y0, square, product, correction, y1, 19 - shift // 2)


def fault_gram_sum(terms, flag):
    return flag.sat(sum(terms))


def fault_select_pivot(diag, perm, k):
    best = k
    for position in range(k + 1, 4):
        if diag[perm[position]] < diag[perm[best]]:
            best = position
    return best


def fault_saturate(value):
    clamped = max(-2**15, min(2**15 - 1, value))
    return clamped, clamped != value


def fault_negate(value):
    return model.to_signed(-value, 16)


def fault_oriented_entry(stored, row, column):
    if row < column:
        return stored[(row, column)]
    return stored[(column, row)] + (True,)


def fault_row_scale(entry, root, flag):
    re = flag.sat(model.rnd(entry[0] * root.y1, root.output_shift))
    im = flag.sat(model.rnd(entry[1] * root.y1, root.output_shift))
    return (re, -im) if len(entry) == 3 else (re, im)


def fault_update_entry(entry, left, right, flag):
    re = flag.sat(entry[0] - model.rnd(left[0] * right[0] + left[1] * right[1], 9))
    im = flag.sat(entry[1] + model.rnd(right[0] * left[1] - right[1] * left[0], 9))
    return re, im


def fault_replace_pivot(d):
    return (512, True) if d <= 0 else (d, False)


def fault_placeholder_factor():
    result = model.Factor([0] * 4, {pair: (0, 0) for pair in model.PAIRS}, [0, 0, 0, 0], False, 0, True)
    result.word = model.r_word(result)
    return result


def fault_count(self, name, amount=1):
    self.result.counters[name] = (self.result.counters[name] + amount) % 2**32


def fault_drop_partial(self):
    self.count("FRAMING_ERR")
    self.rows = []


FAULTS = {
    "segment_index": [(model, "segment_of", fault_segment_of)],
    "newton_rounding": [(model, "inverse_root", fault_inverse_root)],
    "table_entry": [],
    "gram_order": [(model, "gram_sum", fault_gram_sum)],
    "tie_position": [(model, "select_pivot", fault_select_pivot)],
    "conj_wrap": [(model, "saturate", fault_saturate), (model, "negate", fault_negate)],
    "orientation": [(model, "oriented_entry", fault_oriented_entry), (model, "row_scale", fault_row_scale),
                    (model, "update_entry", fault_update_entry)],
    "pivot_clamp": [(model, "replace_pivot", fault_replace_pivot)],
    "placeholder_perm": [(model, "placeholder_factor", fault_placeholder_factor)],
    "counter_wrap": [(model.StreamModel, "count", fault_count)],
    "framing_index": [(model.StreamModel, "starts_dropped_tone", staticmethod(lambda previous, index: False))],
    "framing_early": [(model.StreamModel, "drop_partial", fault_drop_partial)],
}


def apply_fault(name):
    if name not in FAULTS:
        sys.exit(f"error: unknown MODEL_FAULT {name}, expected one of {', '.join(FAULTS)}")
    for owner, attribute, replacement in FAULTS[name]:
        setattr(owner, attribute, replacement)
    if name == "table_entry":
        model.C0[5] += 1


# shared helpers

def quantize(value):
    return max(-2048, min(2047, math.floor(value * 256 + 0.5)))


def channel(matrix):
    """Integer H from a 4x4 complex array."""
    return [[(quantize(matrix[r][c].real), quantize(matrix[r][c].imag)) for c in range(4)] for r in range(4)]


def float_gram(h, noise):
    matrix = np.array([[complex(re, im) / 256 for re, im in row] for row in h])
    return matrix.conj().T @ matrix + noise / 512 * np.eye(4)


def float_r(g, perm):
    permuted = g[np.ix_(perm, perm)]
    return np.linalg.cholesky(permuted).conj().T


def fixed_r(result):
    r = np.zeros((4, 4), dtype=complex)
    for k in range(4):
        r[k, k] = result.diag[k] * LSB
    for (k, j), (re, im) in result.off.items():
        r[k, j] = complex(re, im) * LSB
    return r


def float_greedy(g):
    """Greedy order on the float Gram and the smallest gap met at any step."""
    work = g.copy()
    remaining = [0, 1, 2, 3]
    perm = []
    gap = math.inf
    while remaining:
        values = sorted((work[c, c].real, c) for c in remaining)
        if len(values) > 1:
            gap = min(gap, values[1][0] - values[0][0])
        pivot = values[0][1]
        perm.append(pivot)
        remaining.remove(pivot)
        for a in remaining:
            for b in remaining:
                work[a, b] -= work[a, pivot] * work[pivot, b] / work[pivot, pivot]
    return perm, gap


def ripple(start, end):
    slope = (end**-0.5 - start**-0.5) / (end - start)
    touch = (-2 * slope) ** (-2 / 3)
    return (start**-0.5 + slope * (touch - start) - touch**-0.5) / 2


def segment_range(segment):
    if segment < 16:
        return 0.5 + segment / 32, 0.5 + (segment + 1) / 32
    return 1 + (segment - 16) / 16, 1 + (segment - 15) / 16


# y0 bound: equal ripple of the chord plus 1.5 LSB of 2^-16 (C0, M1 and the product rounding)
def y0_bound(segment):
    start, end = segment_range(segment)
    return (ripple(start, end) + 1.5 * 2**-16) * math.sqrt(end)


Y0_BOUND = max(y0_bound(segment) for segment in range(32))

# y1 bound: Newton leaves 1.5 e^2 + 0.5 e^3, the roundings of y0^2 and x y0^2 add
# (1 + e) 1.5 LSB / 2, and the rounding of y1 adds sqrt(2) half LSB relative
Y1_BOUND = 1.5 * Y0_BOUND**2 + 0.5 * Y0_BOUND**3 + (1 + Y0_BOUND) * 3 * 2**-18 + math.sqrt(2) * 2**-17


class Failure(Exception):
    pass


def check(condition, message):
    if not condition:
        raise Failure(message)


# table files

def test_table_files():
    c0, m1, _ = gen_invsqrt_table.build_table()
    check(model.C0 == c0 and model.M1 == m1, "model/invsqrt_table.py differs from the generator's table")

    text = (ROOT / "rtl" / "inv_sqrt_table.sv").read_text().splitlines()
    check(text[0] == "// generated by model/gen_invsqrt_table.py; do not edit", "RTL table header missing")
    rtl = {"c0": {}, "m1": {}}
    pattern = re.compile(r"^\s*5'd(\d+): (c0|m1) = (\d+)'d(\d+);$")
    for line in text:
        if "5'd" in line:
            match = pattern.match(line)
            check(match is not None, f"unparsed RTL table line: {line.strip()}")
            rtl[match.group(2)][int(match.group(1))] = int(match.group(4))
    check([rtl["c0"].get(s) for s in range(32)] == model.C0, "RTL c0 differs from the model table")
    check([rtl["m1"].get(s) for s in range(32)] == model.M1, "RTL m1 differs from the model table")
    check(max(model.C0) < 2**17 and max(model.M1) < 2**12, "table entry too wide")
    return f"32 entries agree in model and RTL, C0 <= {max(model.C0)}, M1 <= {max(model.M1)}"


# inverse square root

def test_segments():
    worst = [0.0] * 32
    for x in range(2**14, 2**16):
        if x >= 2**15 and x & 1:
            continue
        value = x / 2**15
        segment = int((value - 0.5) * 32) if value < 1 else 16 + int((value - 1) * 16)
        _, _, y0 = model.first_estimate(x)
        check(0 < y0 < 2**17, f"y0 = {y0} out of range at x = {x}")
        worst[segment] = max(worst[segment], abs(y0 / 2**16 * math.sqrt(value) - 1))
    for segment in range(32):
        check(worst[segment] <= y0_bound(segment),
              f"segment {segment}: y0 relative error {worst[segment]:.3e} above {y0_bound(segment):.3e}")
    largest = max(range(32), key=lambda s: worst[s])
    return f"worst y0 error {worst[largest]:.3e} (segment {largest}), bound {Y0_BOUND:.3e}"


def test_inverse_root_all_pivots():
    worst = 0.0
    widths = {"y0": 0, "square": 0, "product": 0, "correction": 0, "y1": 0}
    for d in range(1, 2**15):
        root = model.inverse_root(d)
        y = root.y1 / 2**16 * 2 ** ((root.shift - 6) / 2)
        error = abs(y * math.sqrt(d / 512) - 1)
        check(error <= Y1_BOUND, f"d = {d}: y1 relative error {error:.3e} above {Y1_BOUND:.3e}")
        check(root.correction > 0, f"d = {d}: 3 - x y0^2 not positive")
        worst = max(worst, error)
        for name in widths:
            widths[name] = max(widths[name], getattr(root, name).bit_length())
    check(widths["y1"] <= 17 and widths["y0"] <= 17, f"inverse root wider than 17 bits: {widths}")
    sizes = ", ".join(f"{name} {bits}" for name, bits in widths.items())
    return f"worst y1 error {worst:.3e}, bound {Y1_BOUND:.3e}; unsigned widths {sizes}"


def test_diagonal_all_pivots():
    worst = 0.0
    for d in range(1, 2**15):
        root = model.inverse_root(d)
        diagonal = model.rnd(d * root.y1, root.output_shift)
        exact = math.sqrt(d * 512)
        check(abs(diagonal - round(exact)) <= 1, f"d = {d}: R(k,k) = {diagonal}, sqrt gives {exact:.3f}")
        check(diagonal < 2**13, f"d = {d}: R(k,k) = {diagonal} reaches bit 13")
        worst = max(worst, abs(diagonal - exact))
    return f"worst |R(k,k) - sqrt(d)| = {worst:.3f} LSB"


def test_d3_d6():
    h = [[(0, 0)] * 4 for _ in range(4)]
    h[0][1] = (256, 256)
    h[1][1] = (256, 0)
    result = model.factor(model.gram(h, 3 * 512))
    check(result.perm == [0, 2, 3, 1], f"permutation {result.perm}")
    for k, expected in ((0, 1.732), (1, 1.732), (2, 1.732), (3, 2.449)):
        check(abs(result.diag[k] - expected * 512) <= 1,
              f"R({k},{k}) = {result.diag[k] * LSB:.4f}, expected {expected}")
    return f"R(k,k) = {result.diag[0] * LSB:.4f} for d = 3, {result.diag[3] * LSB:.4f} for d = 6"


# Gram matrix

def test_gram_sum_order():
    h = [[(0, 0)] * 4 for _ in range(4)]
    for r in range(2):
        h[r][0] = (1960, 0)
        h[r][1] = (1960, 0)
    for r in range(2, 4):
        h[r][0] = (1000, 0)
        h[r][1] = (-1000, 0)
    g = model.gram(h, 0)

    # rows give 30013, 30013, -7812, -7812: rows 0+1 clamp before rows 2+3 are added
    check(g.off[(0, 1)] == (32767 - 15624, 0), f"G(0,1) = {g.off[(0, 1)]}")
    check(g.diag[0] == 32767 and g.saturated, f"G(0,0) = {g.diag[0]}, saturated {g.saturated}")
    unpacked = model.gram_from_word(model.gram_word(g))
    check(unpacked.diag == g.diag and unpacked.off == g.off, "Gram word does not unpack to its fields")
    return f"G(0,1) = {g.off[(0, 1)][0]}, saturated flag set"


# factorization

def test_tie():
    h = [[(0, 0)] * 4 for _ in range(4)]
    h[0][0] = (256, 128)
    h[1][1] = (128, 256)
    h[2][2] = (128, 128)
    h[3][3] = (384, 128)
    g = model.gram(h, 0)
    check(g.diag == [640, 640, 256, 1280], f"Gram diagonal {g.diag}")
    result = model.factor(g)
    check(result.perm == [2, 0, 1, 3], f"permutation {result.perm}, expected [2, 0, 1, 3]")
    _, user = model.stream_word(result.word)
    check(user == 0xD2, f"TUSER {user:#04x}, expected 0xd2")
    return "permutation (2, 0, 1, 3), TUSER 0xd2"


def conj64_channel(swapped):
    h = [[(0, 0)] * 4 for _ in range(4)]
    for r in range(4):
        h[r][0] = (-2048, 0)
        h[r][1] = (0, 512)
    h[0][2], h[1][2] = (256, 0), (-256, 0)
    h[2][3], h[3][3] = (256, 0), (-256, 0)
    if swapped:
        for row in h:
            row[0], row[1] = row[1], row[0]
    return h


def test_conj64():
    noise = 512
    found = []
    for swapped in (False, True):
        h = conj64_channel(swapped)
        g = model.gram(h, noise)
        result = model.factor(g)
        expected_perm = [2, 3, 0, 1] if swapped else [2, 3, 1, 0]
        check(result.perm == expected_perm, f"permutation {result.perm}, expected {expected_perm}")

        # compare with the unsaturated float Gram, whose R(2,3) is +64j / sqrt(17)
        reference = float_r(float_gram(h, noise), result.perm)
        fixed = fixed_r(result)
        check(reference[2, 3].imag > 15, f"float R(2,3) = {reference[2, 3]:.4f}")
        check(abs(fixed[2, 3] - reference[2, 3]) <= 4 * LSB,
              f"R(2,3) = {fixed[2, 3]:.4f}, float reference {reference[2, 3]:.4f}")
        check(abs(fixed[2, 2] - reference[2, 2]) <= 2 * LSB, f"R(2,2) = {fixed[2, 2]:.4f}")
        stored_im = g.off[(0, 1)][1]
        check(stored_im == (32767 if swapped else -32767), f"Im G(0,1) = {stored_im}")
        check(g.saturated and result.saturated, "conjugate case must saturate Gram and factor")
        found.append(result.off[(2, 3)])
    check(found[0] == found[1], f"R(2,3) differs with the column order: {found}")
    re, im = found[0]
    return f"R(2,3) = {re * LSB:+.4f}{im * LSB:+.4f}j in both column orders (float {reference[2, 3].imag:+.4f}j)"


def test_orientation():
    diag = [2560, 2048, 4096, 4096]
    off = {pair: (0, 0) for pair in model.PAIRS}
    off[(0, 1)] = (2048, -1)
    off[(1, 2)] = (-512, 0)
    root = model.inverse_root(2048)
    check(root.y1 == 2**16 and root.output_shift == 17, "pivot 4.0 no longer scales by exactly 1/2")
    result = model.factor(model.Gram(diag, off))

    # R(0,1) is conj(2048 - 1j) / 2, whose imaginary half rounds up to 1
    # A(0,2) then loses Im conj(R(0,1)) R(0,2) = 256 / 512, which rounds up to 1
    check(result.perm == [1, 0, 2, 3], f"permutation {result.perm}")
    check(result.off[(0, 1)] == (1024, 1), f"R(0,1) = {result.off[(0, 1)]}, expected (1024, 1)")
    check(result.off[(0, 2)] == (-256, 0), f"R(0,2) = {result.off[(0, 2)]}, expected (-256, 0)")
    check(result.diag[1] == 512, f"R(1,1) = {result.diag[1]}")
    check(result.off[(1, 2)] == (512, -1), f"R(1,2) = {result.off[(1, 2)]}, expected (512, -1)")
    return "R(0,1) = (1024, 1), R(1,2) = (512, -1) in LSB"


def test_float_reference():
    # Gram rounding (up to 2 LSB an entry) and up to three rounded updates ahead of the
    # last row add up to about 8 LSB at pivots of 0.1 and above, so allow 10
    generator = np.random.default_rng(7)
    tolerance = 10
    compared = 0
    orders = 0
    worst = 0.0
    while compared < 2000:
        matrix = generator.normal(0, 0.5, (4, 4)) + 1j * generator.normal(0, 0.5, (4, 4))
        noise = int(generator.integers(51, 257))
        h = channel(matrix)
        g = model.gram(h, noise)
        result = model.factor(g)
        reference_gram = float_gram(h, noise)
        reference = float_r(reference_gram, result.perm)
        if min(reference[k, k].real for k in range(4)) ** 2 < 0.1:
            continue
        check(not g.saturated and not result.saturated and result.clamps == 0, "well-conditioned tone saturated")
        error = np.max(np.abs(fixed_r(result) - reference)) / LSB
        check(error <= tolerance, f"tone {compared}: R differs from the float reference by {error:.2f} LSB")
        worst = max(worst, error)

        perm, gap = float_greedy(reference_gram)
        if gap > 0.02:
            check(perm == result.perm, f"tone {compared}: order {result.perm}, float greedy order {perm}")
            orders += 1
        compared += 1
    return f"{compared} tones, worst {worst:.2f} LSB (tolerance {tolerance}), {orders} orders equal to float greedy"


def test_nonpositive_pivots():
    zero = [[(0, 0)] * 4 for _ in range(4)]
    result = model.factor(model.gram(zero, 0))
    root = model.inverse_root(1)
    expected = model.rnd(root.y1, root.output_shift)
    check(result.clamps == 4 and result.perm == [0, 1, 2, 3], f"clamps {result.clamps}, permutation {result.perm}")
    check(result.diag == [expected] * 4, f"R diagonal {result.diag}, expected {expected} each")
    check(all(value == (0, 0) for value in result.off.values()), "off-diagonal not zero")
    return f"H = 0 clamps 4 pivots, R(k,k) = {expected} LSB"


# stream level

def tone(index, seed):
    generator = np.random.default_rng(seed)
    matrix = generator.normal(0, 0.5, (4, 4)) + 1j * generator.normal(0, 0.5, (4, 4))
    h = channel(matrix)
    noise = 100 + seed
    expected = model.stream_word(model.factor(model.gram(h, noise)).word)
    return model.tone_beats(h, noise, index), expected


def with_tlast(beats, flags):
    return [(tdata, tuser, flag) for (tdata, tuser, _), flag in zip(beats, flags)]


PLACEHOLDER = (0, model.PLACEHOLDER_USER)


def check_stream(beats, expected_tones, expected_counts):
    result = model.run_stream(beats)
    check(len(result.tones) == len(expected_tones), f"{len(result.tones)} tones out, expected {len(expected_tones)}")
    for position, (got, wanted) in enumerate(zip(result.tones, expected_tones)):
        check(got == wanted, f"output tone {position}: {got[1]:#04x} {got[0]:064x}")
    for name, value in expected_counts.items():
        check(result.counters[name] == value, f"{name} = {result.counters[name]}, expected {value}")


def test_framing_early_tlast():
    beats = []
    expected = []
    good = {index: tone(index, index) for index in (100, 102, 105)}
    partial = {101: [False, True], 103: [True], 104: [False, False, True]}
    for index in range(100, 106):
        if index in good:
            beats += good[index][0]
            expected.append(good[index][1])
        else:
            flags = partial[index]
            beats += with_tlast(tone(index, index)[0][:len(flags)], flags)
            expected.append(PLACEHOLDER)
    check_stream(beats, expected, {"TONES_IN": 3, "TONES_OUT": 6, "FRAMING_ERR": 3, "LAST_TONE": 105,
                                   "GRAM_SAT": 0, "FACTOR_SAT": 0, "PIVOT_CLAMP": 0})
    return "TLAST on beats 0, 1 and 2 each leave one placeholder"


def test_framing_missing_tlast():
    no_tlast = [False] * 4
    sequence = [
        (200, None, False),
        (201, no_tlast, True),
        (202, [False, False, False, True], True),
        (203, None, False),
        (204, no_tlast, True),
        (205, no_tlast, True),
        (206, [False, True], True),
        (207, None, False),
        (208, no_tlast, True),
        (208, [True], False),
        (209, None, False),
    ]
    beats = []
    expected = []
    for index, flags, dropped in sequence:
        tone_in, tone_out = tone(index, index)
        if flags is None:
            beats += tone_in
            expected.append(tone_out)
        else:
            beats += with_tlast(tone_in[:len(flags)], flags)
            if dropped:
                expected.append(PLACEHOLDER)
    check_stream(beats, expected, {"TONES_IN": 4, "TONES_OUT": 10, "FRAMING_ERR": 6, "LAST_TONE": 209})
    return "missing TLAST drops 6 tones, 201 to 206 by index change and 208 alone"


def test_placeholder_word():
    result = model.factor(model.placeholder_gram())
    check(result.word == (1 << 29 | 2 << 45 | 3 << 61), f"placeholder R word {result.word:064x}")
    check(model.stream_word(result.word) == PLACEHOLDER, "placeholder does not leave as zero with TUSER 0xe4")
    check(model.gram_word(model.placeholder_gram()) == 1 << 15, "placeholder Gram word")
    return "R word zero with identity permutation, TUSER 0xe4"


def test_counter_limit():
    stream = model.StreamModel()
    for name in model.COUNTER_NAMES[:6]:
        stream.result.counters[name] = model.COUNTER_MAX - 1
    zero = [[(0, 0)] * 4 for _ in range(4)]
    for index in range(2):
        for beat in model.tone_beats(zero, 0, index):
            stream.beat(*beat)
    counters = stream.result.counters
    for name in ("TONES_IN", "TONES_OUT", "PIVOT_CLAMP"):
        check(counters[name] == model.COUNTER_MAX, f"{name} = {counters[name]:#x}, expected all ones")
    check(counters["FRAMING_ERR"] == model.COUNTER_MAX - 1, "FRAMING_ERR moved")
    return "counters stop at all ones"


def test_vectors_current():
    committed = ROOT / "tests" / "cases"
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        with contextlib.redirect_stdout(io.StringIO()):
            for case in gen_vectors.all_cases():
                case.write(fresh)
        names = sorted(path.name for path in fresh.iterdir())
        for name in names:
            check((committed / name).is_file(), f"tests/cases/{name} missing")
            check((committed / name).read_text() == (fresh / name).read_text(), f"tests/cases/{name} is stale")
    return f"{len(names)} files in tests/cases match the generator"


TESTS = [
    test_table_files,
    test_segments,
    test_inverse_root_all_pivots,
    test_diagonal_all_pivots,
    test_d3_d6,
    test_gram_sum_order,
    test_tie,
    test_conj64,
    test_orientation,
    test_float_reference,
    test_nonpositive_pivots,
    test_placeholder_word,
    test_framing_early_tlast,
    test_framing_missing_tlast,
    test_counter_limit,
    test_vectors_current,
]


def main():
    if FAULT:
        apply_fault(FAULT)
        print(f"fault {FAULT} applied")
    passed = 0
    failed = 0
    for test in TESTS:
        name = test.__name__.removeprefix("test_")
        try:
            detail = test()
        except Failure as failure:
            print(f"FAIL {name}: {failure}", flush=True)
            failed += 1
        else:
            print(f"pass {name}: {detail}", flush=True)
            passed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
