#!/usr/bin/env python3
"""Testbench vector generator"""

import argparse
import math
from pathlib import Path

import numpy as np

import qrd_model as model

ROOT = Path(__file__).resolve().parent.parent
ZERO_ROW = [(0, 0)] * 4


def quantize(value):
    return max(-2048, min(2047, math.floor(value * 256 + 0.5)))


def channel(matrix):
    return [[(quantize(matrix[r][c].real), quantize(matrix[r][c].imag)) for c in range(4)] for r in range(4)]


def noise_code(variance):
    return max(0, min(0xFFFF, math.floor(variance * 512 + 0.5)))


def zero_channel():
    return [list(ZERO_ROW) for _ in range(4)]


def random_channel(generator, spread=0.5):
    return channel(generator.normal(0, spread, (4, 4)) + 1j * generator.normal(0, spread, (4, 4)))


def set_tlast(beats, flags):
    return [(tdata, tuser, flag) for (tdata, tuser, _), flag in zip(beats, flags)]


class Case:
    def __init__(self, name):
        self.name = name
        self.beats = []
        self.next_index = 0

    def tone(self, h, noise, index=None):
        index = self.next_index if index is None else index
        self.beats += model.tone_beats(h, noise, index)
        self.next_index = (index + 1) & 0x1FFF

    def framed(self, h, noise, flags, index=None):
        """A tone whose beats carry the given TLAST flags (fewer beats for an early TLAST)."""
        index = self.next_index if index is None else index
        self.beats += set_tlast(model.tone_beats(h, noise, index)[:len(flags)], flags)
        self.next_index = (index + 1) & 0x1FFF

    def write(self, directory):
        result = model.run_stream(self.beats)
        lines = [f"{len(self.beats):032x}"]
        lines += [f"{int(tlast) << 125 | tuser << 96 | tdata:032x}" for tdata, tuser, tlast in self.beats]
        (directory / f"{self.name}_in.hex").write_text("\n".join(lines) + "\n")

        lines = [f"{len(result.tones):066x}"]
        lines += [f"{user << 256 | word:066x}" for word, user in result.tones]
        (directory / f"{self.name}_out.hex").write_text("\n".join(lines) + "\n")

        lines = [f"{result.counters[name]:08x}" for name in model.COUNTER_NAMES]
        (directory / f"{self.name}_counts.hex").write_text("\n".join(lines) + "\n")

        counts = ", ".join(f"{name} {result.counters[name]}" for name in model.COUNTER_NAMES)
        print(f"{self.name}: {len(self.beats)} beats, {len(result.tones)} tones out; {counts}", flush=True)


# saturating channels

def gram_order_channel():
    h = zero_channel()
    for r in range(2):
        h[r][0] = h[r][1] = (1960, 0)
    for r in range(2, 4):
        h[r][0], h[r][1] = (1000, 0), (-1000, 0)
    return h


def imag_total_channel():
    # Im G(0,1) must clamp only in its last sum while G(0,0) and G(1,1) stay at 32766.
    # Exact sums cannot exceed the larger diagonal, so column 1 is close to j times
    # column 0 and every row term of Im G(0,1) rounds up to 8192.
    h = zero_channel()
    for r in range(4):
        h[r][0], h[r][1] = ((1022, 64), (-63, 1022)) if r % 2 == 0 else ((1022, 63), (-64, 1022))
    return h


def full_scale_channel(value):
    return [[value] * 4 for _ in range(4)]


def saturating_tone(generator):
    return random_channel(generator, 4.0), noise_code(generator.uniform(0.01, 0.5))


# cases

def workload():
    case = Case("workload")
    generator = np.random.default_rng(1001)
    case.next_index = 7600
    previous = generator.normal(0, 0.5, (4, 4)) + 1j * generator.normal(0, 0.5, (4, 4))
    for count in range(1320):
        # neighbouring tones see correlated channels
        fresh = generator.normal(0, 0.5, (4, 4)) + 1j * generator.normal(0, 0.5, (4, 4))
        previous = 0.9 * previous + math.sqrt(1 - 0.81) * fresh
        noise = noise_code(generator.uniform(0.01, 0.5))
        if count % 110 == 55:
            h, noise = saturating_tone(generator)
            case.tone(h, noise)
        else:
            case.tone(channel(previous), noise)
    return case


def d3_d6():
    case = Case("d3_d6")
    three = [(256, 256), (256, 0)]
    for column in range(4):
        h = zero_channel()
        h[0][column], h[1][column] = three
        case.tone(h, 3 * 512)
    case.tone(zero_channel(), 3 * 512)
    case.tone(zero_channel(), 6 * 512)
    h = zero_channel()
    h[0][0], h[1][0] = three
    h[2][2], h[3][2] = three
    case.tone(h, 3 * 512)
    return case


def tie():
    case = Case("tie")
    entries = {1.25: (256, 128), 0.5: (128, 128), 2.5: (384, 128)}
    layouts = [
        [1.25, 1.25, 0.5, 2.5],
        [0.5, 1.25, 2.5, 1.25],
        [1.25, 2.5, 1.25, 0.5],
        [2.5, 0.5, 1.25, 1.25],
        [1.25, 1.25, 1.25, 1.25],
    ]
    for layout in layouts:
        h = zero_channel()
        for c, value in enumerate(layout):
            h[c][c] = entries[value]
        case.tone(h, 0)
    h = zero_channel()
    for c in range(4):
        h[c][c] = (256, 0)
    case.tone(h, 0)
    case.tone(zero_channel(), 256)
    return case


def conj64_channel(swapped):
    h = zero_channel()
    for r in range(4):
        h[r][0], h[r][1] = (-2048, 0), (0, 512)
    h[0][2], h[1][2] = (256, 0), (-256, 0)
    h[2][3], h[3][3] = (256, 0), (-256, 0)
    if swapped:
        for row in h:
            row[0], row[1] = row[1], row[0]
    return h


def conj64(swapped):
    case = Case("conj64_swapped" if swapped else "conj64")
    for noise in (512, 0, 51):
        case.tone(conj64_channel(swapped), noise)
    return case


def saturation():
    case = Case("saturation")
    case.tone(gram_order_channel(), 0)
    case.tone(imag_total_channel(), 0)
    case.tone(full_scale_channel((-2048, -2048)), 0)
    case.tone(full_scale_channel((-2048, 0)), 0xFFFF)
    case.tone(full_scale_channel((2047, 2047)), 100)
    case.tone(zero_channel(), 0xFFFF)

    # pick seeded random tones that saturate the factorization as well as the Gram sums
    generator = np.random.default_rng(2002)
    factor_saturated = 0
    gram_only = 0
    while factor_saturated < 8 or gram_only < 4:
        h, noise = saturating_tone(generator)
        g = model.gram(h, noise)
        f = model.factor(g)
        if f.saturated and factor_saturated < 8:
            factor_saturated += 1
        elif g.saturated and not f.saturated and gram_only < 4:
            gram_only += 1
        else:
            continue
        case.tone(h, noise)
    return case


def nonpositive_pivots():
    case = Case("nonpositive_pivots")
    case.tone(zero_channel(), 0)
    generator = np.random.default_rng(3003)
    for rank in (1, 2, 3, 1, 2, 3):
        basis = generator.normal(0, 0.4, (4, rank)) + 1j * generator.normal(0, 0.4, (4, rank))
        mixing = generator.integers(-1, 2, (rank, 4)) + 1j * generator.integers(-1, 2, (rank, 4))
        matrix = np.round(basis * 256) / 256 @ mixing
        case.tone(channel(matrix), 0)
    h = random_channel(generator)
    for row in h:
        row[3] = row[0]
    case.tone(h, 0)
    h = random_channel(generator)
    for row in h:
        row[2] = (0, 0)
    case.tone(h, 0)
    return case


def framing_early_tlast():
    case = Case("framing_early_tlast")
    generator = np.random.default_rng(4004)
    case.next_index = 300
    patterns = [[True], [False, True], [False, False, True]]
    for pattern in patterns + patterns[::-1]:
        case.tone(random_channel(generator), 100)
        case.framed(random_channel(generator), 100, pattern)
    for pattern in (patterns[0], patterns[0], patterns[2], patterns[1]):
        case.framed(random_channel(generator), 100, pattern)
    case.tone(random_channel(generator), 100)
    return case


def framing_missing_tlast():
    case = Case("framing_missing_tlast")
    generator = np.random.default_rng(5005)
    no_tlast = [False] * 4
    case.next_index = 200
    case.tone(random_channel(generator), 80)

    # the following tone ends its own discard
    case.framed(random_channel(generator), 80, no_tlast)
    case.framed(random_channel(generator), 80, [False, False, False, True])
    case.tone(random_channel(generator), 80)

    # discard across three index changes
    case.framed(random_channel(generator), 80, no_tlast)
    case.framed(random_channel(generator), 80, no_tlast)
    case.framed(random_channel(generator), 80, [False, True])
    case.tone(random_channel(generator), 80)

    # discard that ends on a beat of the same tone
    index = case.next_index
    case.framed(random_channel(generator), 80, no_tlast, index)
    case.framed(random_channel(generator), 80, [False, False, True], index)
    case.tone(random_channel(generator), 80)

    # discard across the tone index wrap
    case.next_index = 8190
    case.tone(random_channel(generator), 80)
    case.framed(random_channel(generator), 80, no_tlast)
    case.framed(random_channel(generator), 80, no_tlast)
    case.framed(random_channel(generator), 80, [False, False, False, True])
    case.tone(random_channel(generator), 80)
    return case


def mixed():
    case = Case("mixed")
    generator = np.random.default_rng(6006)
    case.next_index = 4000
    remaining = 200
    while remaining:
        noise = noise_code(generator.uniform(0.01, 0.5))
        h = random_channel(generator) if generator.random() > 0.03 else saturating_tone(generator)[0]
        draw = generator.random()
        if draw < 0.08:
            beats = int(generator.integers(1, 4))
            case.framed(h, noise, [False] * (beats - 1) + [True])
        elif draw < 0.13 and remaining > 1:
            # the next tone carries the TLAST that ends the discard
            case.framed(h, noise, [False] * 4)
            beats = int(generator.integers(1, 5))
            case.framed(random_channel(generator), noise, [False] * (beats - 1) + [True])
            remaining -= 1
        else:
            case.tone(h, noise)
        remaining -= 1
    return case


def all_cases():
    return [workload(), d3_d6(), tie(), conj64(False), conj64(True), saturation(), nonpositive_pivots(),
            framing_early_tlast(), framing_missing_tlast(), mixed()]


def main():
    parser = argparse.ArgumentParser(description="write the testbench vectors")
    parser.add_argument("--output", type=Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()
    arguments.output.mkdir(parents=True, exist_ok=True)

    for case in all_cases():
        case.write(arguments.output)


if __name__ == "__main__":
    main()
