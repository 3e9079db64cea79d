"""orinoco-qrd reference model"""

from dataclasses import dataclass, field

from invsqrt_table import C0, M1

LIMIT = 2**15 - 1
COUNTER_MAX = 2**32 - 1

PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
GRAM_ORDER = [(0, 0), (1, 1), (2, 2), (3, 3)] + PAIRS

COUNTER_NAMES = ["TONES_IN", "TONES_OUT", "GRAM_SAT", "FACTOR_SAT", "PIVOT_CLAMP", "FRAMING_ERR", "LAST_TONE"]
PLACEHOLDER_USER = 0xE4


# arithmetic primitives

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value):
    """Return the symmetric 16-bit saturation of value and whether it clamped."""
    clamped = max(-LIMIT, min(LIMIT, value))
    return clamped, clamped != value


def negate(value):
    return -value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


class Flag:
    def __init__(self):
        self.raised = False

    def sat(self, value):
        result, clamped = saturate(value)
        self.raised |= clamped
        return result


# Gram matrix

@dataclass
class Gram:
    diag: list
    off: dict
    saturated: bool = False
    placeholder: bool = False


def gram_sum(terms, flag):
    low = flag.sat(terms[0] + terms[1])
    high = flag.sat(terms[2] + terms[3])
    return flag.sat(low + high)


def gram(h, noise):
    """h[r][c] = (re, im) as 12-bit signed integers, noise unsigned 16-bit."""
    flag = Flag()
    diag = []
    off = {}
    for a, b in GRAM_ORDER:
        re_terms = []
        im_terms = []
        for r in range(4):
            ar, ai = h[r][a]
            br, bi = h[r][b]
            re_terms.append(rnd(ar * br + ai * bi, 7))
            im_terms.append(rnd(ar * bi - ai * br, 7))
        re = gram_sum(re_terms, flag)
        im = gram_sum(im_terms, flag)
        if a == b:
            diag.append(flag.sat(re + noise))
        else:
            off[(a, b)] = (re, im)
    return Gram(diag, off, flag.raised)


def placeholder_gram():
    return Gram([0] * 4, {pair: (0, 0) for pair in PAIRS}, False, True)


def gram_word(g):
    word = 0
    for c in range(4):
        word |= to_unsigned(g.diag[c], 16) << (16 * c)
    for n, pair in enumerate(PAIRS):
        re, im = g.off[pair]
        word |= (to_unsigned(re, 16) | to_unsigned(im, 16) << 16) << (64 + 32 * n)
    if g.placeholder:
        word |= 1 << 15
    return word


def gram_from_word(word):
    if word == 1 << 15:
        return placeholder_gram()
    diag = [to_signed(word >> (16 * c), 16) for c in range(4)]
    off = {}
    for n, pair in enumerate(PAIRS):
        field_value = word >> (64 + 32 * n)
        off[pair] = (to_signed(field_value, 16), to_signed(field_value >> 16, 16))
    return Gram(diag, off)


# inverse square root

@dataclass
class InverseRoot:
    d: int
    shift: int
    x: int
    segment: int
    offset: int
    y0: int
    square: int
    product: int
    correction: int
    y1: int
    output_shift: int


def leading_one(value):
    return value.bit_length() - 1


def segment_of(x):
    octave = x >> 15
    if octave:
        return 16 | (x >> 11) & 15, (x >> 1) & 1023
    return (x >> 10) & 15, x & 1023


def first_estimate(x):
    segment, offset = segment_of(x)
    return segment, offset, C0[segment] - rnd(M1[segment] * offset, 10)


def inverse_root(d):
    """1/sqrt(d) for a positive 16-bit pivot d with 9 fractional bits."""
    assert 0 < d <= LIMIT
    top = leading_one(d)
    shift = 14 - top if (14 - top) % 2 == 0 else 15 - top
    x = d << shift
    segment, offset, y0 = first_estimate(x)
    square = rnd(y0 * y0, 16)
    product = rnd(x * square, 15)
    correction = 3 * 2**16 - product
    y1 = rnd(y0 * correction, 17)
    return InverseRoot(d, shift, x, segment, offset, y0, square, product, correction, y1, 19 - shift // 2)


# factorization

@dataclass
class Factor:
    diag: list
    off: dict
    perm: list
    saturated: bool
    clamps: int
    placeholder: bool = False
    word: int = 0


def select_pivot(diag, perm, k):
    best = k
    for position in range(k + 1, 4):
        column = perm[position]
        chosen = perm[best]
        if diag[column] < diag[chosen] or (diag[column] == diag[chosen] and column < chosen):
            best = position
    return best


def slot(a, b):
    return (a, b) if a < b else (b, a)


def oriented_entry(stored, row, column):
    """Entry (row, column) of the working matrix, conjugated when stored the other way.

    The conjugate is taken before rounding, as the datapath does, because half-up
    rounding of a negated tie differs from the negated rounding.
    """
    if row < column:
        return stored[(row, column)]
    re, im = stored[(column, row)]
    return re, negate(im)


def row_scale(entry, root, flag):
    re, im = entry
    return flag.sat(rnd(re * root.y1, root.output_shift)), flag.sat(rnd(im * root.y1, root.output_shift))


def update_entry(entry, left, right, flag):
    re = flag.sat(entry[0] - rnd(left[0] * right[0] + left[1] * right[1], 9))
    im = flag.sat(entry[1] - rnd(left[0] * right[1] - left[1] * right[0], 9))
    return re, im


def update_diagonal(value, scaled, flag):
    return flag.sat(value - rnd(scaled[0] ** 2 + scaled[1] ** 2, 9))


def replace_pivot(d):
    """Pivot used in place of d and whether it was replaced."""
    return (1, True) if d <= 0 else (d, False)


def placeholder_factor():
    result = Factor([0] * 4, {pair: (0, 0) for pair in PAIRS}, [0, 1, 2, 3], False, 0, True)
    result.word = r_word(result)
    return result


def factor(g):
    if g.placeholder:
        return placeholder_factor()

    flag = Flag()
    diag = list(g.diag)
    stored = dict(g.off)
    perm = [0, 1, 2, 3]
    clamps = 0
    for k in range(4):
        # select the pivot column
        p = select_pivot(diag, perm, k)
        perm[k], perm[p] = perm[p], perm[k]
        pc = perm[k]

        # replace a pivot that is not positive
        d, replaced = replace_pivot(diag[pc])
        clamps += replaced

        # scale the pivot row
        root = inverse_root(d)
        remaining = perm[k + 1:]
        scaled = {c: row_scale(oriented_entry(stored, pc, c), root, flag) for c in remaining}
        diag[pc] = flag.sat(rnd(d * root.y1, root.output_shift))
        for c in remaining:
            stored[slot(pc, c)] = scaled[c]

        # update the trailing matrix
        for a in remaining:
            for b in remaining:
                if a < b:
                    stored[(a, b)] = update_entry(stored[(a, b)], scaled[a], scaled[b], flag)
        for c in remaining:
            diag[c] = update_diagonal(diag[c], scaled[c], flag)

    r_diag = [diag[perm[k]] for k in range(4)]
    r_off = {(k, j): stored[slot(perm[k], perm[j])] for k, j in PAIRS}
    result = Factor(r_diag, r_off, perm, flag.raised, clamps)
    result.word = r_word(result)
    return result


def r_word(result):
    """R word as held inside the block, permutation in diagonal bits 14:13."""
    word = 0
    for k in range(4):
        word |= (to_unsigned(result.diag[k], 16) | result.perm[k] << 13) << (16 * k)
    for n, pair in enumerate(PAIRS):
        re, im = result.off[pair]
        word |= (to_unsigned(re, 16) | to_unsigned(im, 16) << 16) << (64 + 32 * n)
    return word


def stream_word(word):
    """R word and TUSER as they leave on m_axis."""
    user = 0
    for k in range(4):
        user |= (word >> (16 * k + 13) & 3) << (2 * k)
        word &= ~(7 << (16 * k + 13))
    return word, user


# channel input

def pack_row(row):
    tdata = 0
    for c in range(4):
        re, im = row[c]
        tdata |= (to_unsigned(re, 12) | to_unsigned(im, 12) << 12) << (24 * c)
    return tdata


def unpack_row(tdata):
    return [(to_signed(tdata >> (24 * c), 12), to_signed(tdata >> (24 * c + 12), 12)) for c in range(4)]


def pack_user(noise, index):
    return (noise & 0xFFFF) << 13 | index & 0x1FFF


def tone_beats(h, noise, index):
    """The four well-framed beats (tdata, tuser, tlast) of one tone."""
    user = pack_user(noise, index)
    return [(pack_row(h[r]), user, r == 3) for r in range(4)]


# stream level

@dataclass
class StreamResult:
    tones: list = field(default_factory=list)
    counters: dict = field(default_factory=lambda: {name: 0 for name in COUNTER_NAMES})
    placeholders: list = field(default_factory=list)


class StreamModel:
    def __init__(self):
        self.result = StreamResult()
        self.rows = []
        self.discarding = False
        self.previous_index = None

    def count(self, name, amount=1):
        counters = self.result.counters
        counters[name] = min(COUNTER_MAX, counters[name] + amount)

    def emit(self, factor_result):
        self.result.tones.append(stream_word(factor_result.word))
        self.result.placeholders.append(factor_result.placeholder)
        self.count("TONES_OUT")

    def drop(self):
        self.count("FRAMING_ERR")
        self.emit(factor(placeholder_gram()))

    def drop_partial(self):
        self.drop()
        self.rows = []

    @staticmethod
    def starts_dropped_tone(previous_index, index):
        return index != previous_index

    def accept(self):
        noise = self.rows[0][1] >> 13 & 0xFFFF
        index = self.rows[0][1] & 0x1FFF
        h = [unpack_row(tdata) for tdata, _ in self.rows]
        g = gram(h, noise)
        f = factor(g)
        self.count("TONES_IN")
        self.result.counters["LAST_TONE"] = index
        self.count("GRAM_SAT", g.saturated)
        self.count("FACTOR_SAT", f.saturated)
        self.count("PIVOT_CLAMP", f.clamps)
        self.emit(f)

    def beat(self, tdata, tuser, tlast):
        index = tuser & 0x1FFF
        if self.discarding:
            if self.starts_dropped_tone(self.previous_index, index):
                self.drop()
            self.discarding = not tlast
        else:
            self.rows.append((tdata, tuser))
            if len(self.rows) == 4:
                if tlast:
                    self.accept()
                else:
                    self.drop()
                    self.discarding = True
                self.rows = []
            elif tlast:
                self.drop_partial()
        self.previous_index = index


def run_stream(beats):
    """Output tones (word, tuser) and counters for a list of (tdata, tuser, tlast) beats."""
    model = StreamModel()
    for tdata, tuser, tlast in beats:
        model.beat(tdata, tuser, tlast)
    return model.result
