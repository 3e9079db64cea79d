#!/usr/bin/env python3
"""Datapath unit test vectors"""

import argparse
import math
import random
import sys
from pathlib import Path
from types import SimpleNamespace

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))

LIMIT = (1 << 15) - 1
CORNERS = [0, 1, -1, 2, -2, 127, 128, -128, -129, 255, 256, -256, -257,
           511, 512, -512, 16383, 16384, -16384, 32766, -32766, 32767, -32767, -32768]


def round_half_up(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def saturate(value):
    if value > LIMIT:
        return LIMIT, True
    if value < -LIMIT:
        return -LIMIT, True
    return value, False


def table_from_rule():
    c0 = []
    m1 = []
    for segment in range(32):
        if segment < 16:
            start = 0.5 + segment / 32
            end = 0.5 + (segment + 1) / 32
        else:
            start = 1 + (segment - 16) / 16
            end = 1 + (segment - 15) / 16
        y_start = start ** -0.5
        y_end = end ** -0.5
        slope = (y_end - y_start) / (end - start)
        # Tangent point of the chord slope gives the largest deviation
        touch = (-2 * slope) ** (-2 / 3)
        deviation = y_start + slope * (touch - start) - touch ** -0.5
        c0.append(math.floor((y_start - deviation / 2) * 65536 + 0.5))
        m1.append(math.floor((y_start - y_end) * 65536 + 0.5))
    return c0, m1


class Reference:
    """Part C arithmetic from model/qrd_model.py, cross-checked against the own formulas below"""

    def __init__(self):
        self.c0, self.m1 = table_from_rule()
        self.model = None
        self.disagreements = 0
        try:
            import qrd_model
        except ImportError:
            self.source = "own formulas (model/qrd_model.py not found)"
            return
        self.model = qrd_model
        self.c0 = list(qrd_model.C0)
        self.m1 = list(qrd_model.M1)
        self.source = "model/qrd_model.py"
        own_c0, own_m1 = table_from_rule()
        if (own_c0, own_m1) != (self.c0, self.m1):
            print("  note: the model's table differs from the own reading of the table rule")

    def agree(self, model_value, own_value, what):
        if model_value != own_value:
            self.disagreements += 1
            if self.disagreements <= 10:
                print("  model and own formula differ for {}: {} != {}".format(what, model_value, own_value))
        return model_value

    def inv_sqrt(self, d):
        own = inv_sqrt(d, self.c0, self.m1)
        if self.model is None:
            return own
        root = self.model.inverse_root(d)
        return self.agree((root.y1, root.output_shift), own, "inv_sqrt({})".format(d))

    def scale(self, value, y1, shift):
        own = scale(value, y1, shift)
        if self.model is None:
            return own
        flag = self.model.Flag()
        root = SimpleNamespace(y1=y1, output_shift=shift)
        scaled = self.model.row_scale((value, 0), root, flag)[0]
        return self.agree((scaled, flag.raised), own, "scale({}, {}, {})".format(value, y1, shift))

    def diag_update(self, entry, diag):
        own = diag_update(entry, diag)
        if self.model is None:
            return own
        flag = self.model.Flag()
        value = self.model.update_diagonal(diag, entry, flag)
        return self.agree((value, flag.raised), own, "diag_update({}, {})".format(entry, diag))

    def offdiag_update(self, a, b, old):
        own = offdiag_update(a, b, old)
        if self.model is None:
            return own
        flag = self.model.Flag()
        value = self.model.update_entry(old, a, b, flag)
        return self.agree((tuple(value), flag.raised), own, "offdiag_update({}, {}, {})".format(a, b, old))


def inv_sqrt(d, c0_table, m1_table):
    lead = d.bit_length() - 1
    shift_left = 14 - lead if (14 - lead) % 2 == 0 else 15 - lead
    x = d << shift_left
    octave = (x >> 15) & 1
    if octave:
        segment = 16 | ((x >> 11) & 15)
        t = (x >> 1) & 1023
    else:
        segment = (x >> 10) & 15
        t = x & 1023
    y0 = c0_table[segment] - round_half_up(m1_table[segment] * t, 10)
    square = round_half_up(y0 * y0, 16)
    p = round_half_up(x * square, 15)
    t3 = 3 * (1 << 16) - p
    y1 = round_half_up(y0 * t3, 17)
    return y1, 19 - shift_left // 2


def scale(value, y1, shift):
    return saturate(round_half_up(value * y1, shift))


def diag_update(entry, diag):
    re, im = entry
    return saturate(diag - round_half_up(re * re + im * im, 9))


def offdiag_update(a, b, old):
    re, re_sat = saturate(old[0] - round_half_up(a[0] * b[0] + a[1] * b[1], 9))
    im, im_sat = saturate(old[1] - round_half_up(a[0] * b[1] - a[1] * b[0], 9))
    return (re, im), re_sat or im_sat


def hex_field(value, width):
    return format(value & ((1 << width) - 1), "0{}x".format((width + 3) // 4))


def pack(fields):
    """Concatenate (value, width) pairs, first pair most significant"""
    word = 0
    total = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
        total += width
    return hex_field(word, total), total


def pack_complex(entry):
    return ((entry[1] & 0xFFFF) << 16) | (entry[0] & 0xFFFF)


def random_signed(rng):
    """Log-uniform magnitude, so small and saturating values both occur"""
    choice = rng.random()
    if choice < 0.1:
        return rng.choice(CORNERS)
    if choice < 0.4:
        return rng.randint(-32768, 32767)
    bits = rng.randint(0, 15)
    return rng.randint(-(1 << bits), (1 << bits) - 1)


def random_entry(rng):
    return (random_signed(rng), random_signed(rng))


def inv_sqrt_vectors(reference, rng):
    values = list(range(1, 32768))
    rng.shuffle(values)
    # Segment boundaries and octave edges back to back
    edges = []
    for lead in range(15):
        for offset in (0, 1, 2, 3):
            base = 1 << lead
            edges.extend([base + offset * max(1, base >> 4), (base << 1) - 1 - offset])
    edges = [e for e in edges if 1 <= e <= 32767]
    lines = []
    for d in edges + values + [1, 32767, 1, 32767]:
        y1, shift = reference.inv_sqrt(d)
        assert 0 <= y1 < (1 << 17), (d, y1)
        lines.append(pack([(d, 16), (y1, 17), (shift, 5)]))
    return lines


def row_scale_vectors(reference, rng, count):
    lines = []
    for n in range(count):
        mode = n % 4
        if mode == 0:
            # Pivot with its own inverse root, as the factor step sees it
            pivot = rng.choice([rng.randint(1, 32767), rng.choice([1, 2, 3, 32767, 16384, 16383])])
            y1, shift = reference.inv_sqrt(pivot)
            bound = int(math.sqrt(pivot * 32767))
            entries = [(rng.randint(-bound, bound), rng.randint(-bound, bound)) for _ in range(3)]
        else:
            pivot = rng.choice([rng.randint(1, 32767), rng.choice(CORNERS) & 0xFFFF])
            pivot = pivot - 65536 if pivot > 32767 else pivot
            y1 = rng.choice([rng.randint(0, (1 << 17) - 1), rng.choice([0, 1, 65535, 65536, 92682, 131071])])
            shift = rng.randint(12, 19)
            entries = [random_entry(rng) for _ in range(3)]
        results = [reference.scale(pivot, y1, shift)]
        for re, im in entries:
            results.append(reference.scale(re, y1, shift))
            results.append(reference.scale(im, y1, shift))
        saturated = any(flag for _, flag in results)
        fields = [(y1, 17), (shift, 5), (pivot, 16)]
        fields += [(pack_complex(e), 32) for e in entries]
        fields.append((results[0][0], 16))
        for index in range(3):
            fields.append((pack_complex((results[1 + 2 * index][0], results[2 + 2 * index][0])), 32))
        fields.append((int(saturated), 1))
        lines.append(pack(fields))
    return lines


def diag_update_vectors(reference, rng, count):
    lines = []
    for n in range(count):
        if n % 2:
            # Row entries no larger than the diagonal they reduce, as in a factor step
            diags = [rng.randint(0, 32767) for _ in range(3)]
            bounds = [int(math.sqrt(d * 512 / 2 * 1.2)) for d in diags]
            entries = [(rng.randint(-b, b), rng.randint(-b, b)) for b in bounds]
        else:
            entries = [random_entry(rng) for _ in range(3)]
            diags = [random_signed(rng) for _ in range(3)]
        results = [reference.diag_update(e, d) for e, d in zip(entries, diags)]
        saturated = any(flag for _, flag in results)
        fields = [(pack_complex(e), 32) for e in entries]
        fields += [(d, 16) for d in diags]
        fields += [(value, 16) for value, _ in results]
        fields.append((int(saturated), 1))
        lines.append(pack(fields))
    return lines


def offdiag_update_vectors(reference, rng, count):
    lines = []
    for n in range(count):
        if n % 2:
            # Entries of R row size, whose product is comparable to the old entry
            a = (rng.randint(-4096, 4096), rng.randint(-4096, 4096))
            b = (rng.randint(-4096, 4096), rng.randint(-4096, 4096))
            old = (rng.randint(-32767, 32767), rng.randint(-32767, 32767))
        else:
            a = random_entry(rng)
            b = random_entry(rng)
            old = random_entry(rng)
        new, saturated = reference.offdiag_update(a, b, old)
        fields = [(pack_complex(a), 32), (pack_complex(b), 32), (pack_complex(old), 32),
                  (pack_complex(new), 32), (int(saturated), 1)]
        lines.append(pack(fields))
    return lines


def write_vectors(path, lines, corrupt):
    if corrupt:
        # Flip the lowest expected bit of one vector in the middle
        middle = len(lines) // 2
        text, width = lines[middle]
        value = int(text, 16) ^ 2
        lines[middle] = (hex_field(value, width), width)
    with open(path, "w") as stream:
        for text, _ in lines:
            stream.write(text + "\n")
    if path.name == "inv_sqrt.hex":
        print("  wrote {} vectors to {}".format(len(lines), path))
    else:
        saturated = sum(int(text, 16) & 1 for text, _ in lines)
        print("  wrote {} vectors to {} ({} saturated)".format(len(lines), path, saturated))
    return len(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=40000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--table", help="write the table ROM used by the reference")
    parser.add_argument("--corrupt", default="", help="module whose expected data gets one wrong bit")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    reference = Reference()
    print("reference: {}".format(reference.source))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    if args.table:
        write_table(Path(args.table), reference)

    counts = {}
    counts["inv_sqrt"] = write_vectors(out / "inv_sqrt.hex", inv_sqrt_vectors(reference, rng),
                                       args.corrupt == "inv_sqrt")
    counts["row_scale"] = write_vectors(out / "row_scale.hex", row_scale_vectors(reference, rng, args.count),
                                        args.corrupt == "row_scale")
    counts["diag_update"] = write_vectors(out / "diag_update.hex", diag_update_vectors(reference, rng, args.count),
                                          args.corrupt == "diag_update")
    counts["offdiag_update"] = write_vectors(out / "offdiag_update.hex", offdiag_update_vectors(reference, rng, args.count),
                                             args.corrupt == "offdiag_update")
    if reference.disagreements:
        print("reference: {} disagreements between the model and the own formulas".format(reference.disagreements))
        sys.exit(1)
    with open(out / "counts.txt", "w") as stream:
        for name, number in counts.items():
            stream.write("{} {}\n".format(name, number))


def write_table(path, reference):
    lines = ["// Inverse square root table, generated by tb_unit/datapath_vectors.py for unit tests only",
             "module inv_sqrt_table (",
             "  input  logic [4:0]  segment,",
             "  output logic [16:0] c0,",
             "  output logic [11:0] m1",
             ");",
             "",
             "  always_comb begin",
             "    case (segment)"]
    for segment in range(32):
        lines.append("      5'd{}: begin c0 = 17'd{}; m1 = 12'd{}; end".format(
            segment, reference.c0[segment], reference.m1[segment]))
    lines += ["      default: begin c0 = '0; m1 = '0; end",
              "    endcase",
              "  end",
              "",
              "endmodule",
              ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))
    print("  wrote table ROM {}".format(path))


if __name__ == "__main__":
    main()
