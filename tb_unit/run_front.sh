#!/usr/bin/env bash
# Channel input, Gram array and Gram buffer unit test
#
# Usage: run_front.sh [--break] [--seed N]
# --break corrupts one expected word, so the run must report a failure.

set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
work=${FRONT_WORK:-$repo/build/tb_unit/front}
seed=1
corrupt=0

while [ $# -gt 0 ]; do
  case $1 in
    --break) corrupt=1 ;;
    --seed) seed=$2; shift ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

mkdir -p "$work"
cd "$work"

echo "== reference vectors (seed $seed)"
PYTHONPATH="$repo/model" python3 - "$seed" "$corrupt" <<'EOF'
import random
import sys

from qrd_model import gram, gram_word, placeholder_gram, run_stream, tone_beats, unpack_row

seed = int(sys.argv[1])
corrupt = int(sys.argv[2])
rng = random.Random(seed)


def random_h(style):
    if style == "extreme":
        value = lambda: rng.choice([-2048, 2047, -2047, 2046])
    elif style == "large":
        value = lambda: rng.randint(-2048, 2047)
    elif style == "medium":
        value = lambda: rng.randint(-900, 900)
    else:
        value = lambda: rng.randint(-300, 300)
    return [[(value(), value()) for _ in range(4)] for _ in range(4)]


def random_noise():
    return rng.choice([0, 0xFFFF, rng.randint(0, 0xFFFF), rng.randint(0, 512)])


class Source:
    """Beat list with the tone index advancing per tone."""

    def __init__(self, index):
        self.beats = []
        self.index = index

    def tone(self, style):
        h = random_h(style)
        self.beats += tone_beats(h, random_noise(), self.index)
        self.index = (self.index + 1) & 0x1FFF

    def short(self):
        count = rng.randint(1, 3)
        beats = tone_beats(random_h("small"), random_noise(), self.index)[:count]
        tdata, tuser, _ = beats[-1]
        beats[-1] = (tdata, tuser, True)
        self.beats += beats
        self.index = (self.index + 1) & 0x1FFF

    def long(self):
        beats = tone_beats(random_h("small"), random_noise(), self.index)
        tdata, tuser, _ = beats[-1]
        beats[-1] = (tdata, tuser, False)
        extra = rng.randint(1, 6)
        for n in range(extra):
            if rng.random() < 0.5:
                self.index = (self.index + 1) & 0x1FFF
            user = rng.randint(0, 0xFFFF) << 13 | self.index
            beats.append((rng.getrandbits(96), user, n == extra - 1))
        self.beats += beats
        self.index = (self.index + 1) & 0x1FFF


def expected(beats):
    """Gram words and counts by the framing rules, checked against the stream model."""
    words = []
    accepted = framing = saturated = 0
    last_index = 0
    rows = []
    discarding = False
    previous = None
    for tdata, tuser, tlast in beats:
        index = tuser & 0x1FFF
        if discarding:
            if index != previous:
                words.append(gram_word(placeholder_gram()))
                framing += 1
            discarding = not tlast
        else:
            rows.append((tdata, tuser))
            if len(rows) == 4:
                if tlast:
                    g = gram([unpack_row(d) for d, _ in rows], rows[0][1] >> 13 & 0xFFFF)
                    words.append(gram_word(g))
                    accepted += 1
                    saturated += g.saturated
                    last_index = rows[0][1] & 0x1FFF
                else:
                    words.append(gram_word(placeholder_gram()))
                    framing += 1
                    discarding = True
                rows = []
            elif tlast:
                words.append(gram_word(placeholder_gram()))
                framing += 1
                rows = []
        previous = index
    stream = run_stream(beats)
    counters = stream.counters
    assert counters["TONES_IN"] == accepted and counters["FRAMING_ERR"] == framing
    assert counters["GRAM_SAT"] == saturated and sum(stream.placeholders) == framing
    assert len(stream.tones) == len(words)
    return words, [accepted, framing, saturated, last_index]


segments = []
all_beats = []
all_words = []


def add_segment(source, with_words=True):
    words, counts = expected(source.beats)
    if not with_words:
        words = []
    segments.append([len(all_beats), len(source.beats), len(all_words), len(words)] + counts)
    all_beats.extend(source.beats)
    all_words.extend(words)


# random traffic
source = Source(rng.randint(0, 0x1FFF))
for _ in range(600):
    kind = rng.random()
    if kind < 0.70:
        source.tone(rng.choice(["small", "medium", "medium", "large", "extreme"]))
    elif kind < 0.85:
        source.short()
    else:
        source.long()
add_segment(source)

# sustained rate
source = Source(100)
for _ in range(300):
    source.tone("medium")
add_segment(source)

# enable
source = Source(2000)
for _ in range(4):
    source.tone("small")
add_segment(source)

# cut by the reset, nothing leaves
source = Source(3000)
for _ in range(40):
    source.tone("large")
add_segment(source, with_words=False)

# after the reset
source = Source(4000)
for _ in range(60):
    kind = rng.random()
    if kind < 0.8:
        source.tone("medium")
    elif kind < 0.9:
        source.short()
    else:
        source.long()
add_segment(source)

# fill the buffer beyond its capacity
source = Source(6000)
for _ in range(300):
    source.tone(rng.choice(["small", "medium"]))
add_segment(source)

if corrupt:
    all_words[len(all_words) // 2] ^= 1 << 77

with open("beats.hex", "w") as out:
    for tdata, tuser, tlast in all_beats:
        out.write("%032x\n" % (int(tlast) << 125 | tuser << 96 | tdata))
with open("words.hex", "w") as out:
    for word in all_words:
        out.write("%064x\n" % word)
with open("segments.hex", "w") as out:
    for segment in segments:
        for value in segment:
            out.write("%08x\n" % value)
print("%d beats, %d words, %d segments" % (len(all_beats), len(all_words), len(segments)))
for name, segment in zip(["random", "rate", "enable", "reset", "restart", "fill"], segments):
    print("%-8s beats %5d  words %4d  accepted %4d  framing %4d  saturated %4d" % (name, segment[1], segment[3], *segment[4:7]))
EOF

echo "== build"
rtl="$repo/rtl"
verilator --binary --timing -j 2 -Wall -Wno-fatal --assert -O2 \
  --top-module front_tb -Mdir obj \
  "$rtl/fakeram7_64x256.sv" "$rtl/clock_gate.sv" "$rtl/sram_64x256.sv" "$rtl/reset_sync.sv" \
  "$rtl/stream_in.sv" "$rtl/gram_array.sv" "$rtl/gram_buf.sv" \
  "$repo/tb_unit/front_tb.sv" > build.log 2>&1 || { tail -30 build.log; echo "0 passed, 1 failed"; exit 1; }

echo "== simulate"
./obj/Vfront_tb +verilator+seed+"$seed" | tee sim.log
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' sim.log | tail -1 || true)
if [ -z "$summary" ]; then
  echo "no summary line"
  echo "0 passed, 1 failed"
  exit 1
fi
failed=${summary#*, }
failed=${failed%% *}
[ "$failed" = 0 ]
