#!/usr/bin/env python3
"""Bit-accurate reference model of rancagua_adc."""

import argparse
import os
import pathlib
import re
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
COEFFICIENT_PACKAGE = REPOSITORY / "rtl" / "halfband_coefficients_pkg.sv"

LANES = ("ia", "ib", "qa", "qb")
ENTRIES = 128
HB1_TAPS_DEFAULT = 31
LOOP_DISTANCE = 5


# Integer arithmetic

def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def floor_shift(value, shift):
    # Python's >> on int is an arithmetic (floor) shift
    return value >> shift


# Counters and code

def gray_encode(value):
    return value ^ (value >> 1)


def gray_to_binary(gray):
    g2 = (gray >> 2) & 1
    g1 = (gray >> 1) & 1
    g0 = gray & 1
    b2 = g2
    b1 = g2 ^ g1
    b0 = g2 ^ g1 ^ g0
    return (b2 << 2) | (b1 << 1) | b0


def counters_to_word(count_total):
    # Counter k holds floor((N + k) / 15), so the fifteen increments always add up to the change of N
    word = 0
    for k in range(15):
        value = ((count_total + k) // 15) & 7
        word |= gray_encode(value) << (3 * k)
    return word


def code_from_words(previous_word, word):
    code = 0
    for k in range(15):
        before = gray_to_binary((previous_word >> (3 * k)) & 7)
        after = gray_to_binary((word >> (3 * k)) & 7)
        code += (after - before) & 7
    return code


# Dither generator

class DitherGenerator:
    """Port values of cnv_dither_a/b, one per adc_gclk edge after reset."""

    def __init__(self):
        self.state_a = 1
        self.state_b = 1

    @staticmethod
    def _step_a(state):
        feedback = ((state >> 22) ^ (state >> 17)) & 1
        return ((state << 1) | feedback) & ((1 << 23) - 1)

    @staticmethod
    def _step_b(state):
        feedback = ((state >> 30) ^ (state >> 27)) & 1
        return ((state << 1) | feedback) & ((1 << 31) - 1)

    def edge(self):
        # the port register takes the state that the previous edge left, so it lags by one edge
        port = (self.state_a & 15, self.state_b & 15)
        for _ in range(4):
            self.state_a = self._step_a(self.state_a)
            self.state_b = self._step_b(self.state_b)
        return port


def dither_sequence(count):
    """Port values after reset: index 0 is the reset value, index j the value after the j-th gated edge."""
    generator = DitherGenerator()
    sequence = [(0, 0)]
    for _ in range(count):
        sequence.append(generator.edge())
    return sequence


def dither_value(bits):
    return signed(bits, 4)


# Converter

class RingOscillator:
    """Ring-oscillator sub-ADC with a cubic tuning curve, fixed point.

    The input u is in units of 2^-15 of full scale, the frequency in 2^-16 counts
    per sample. The bench's converter uses the same arithmetic.
    """

    DITHER_GAIN = 512

    def __init__(self, coefficients):
        self.c0, self.c1, self.c2, self.c3 = coefficients
        self.phase = 0

    def frequency(self, u):
        u2 = (u * u) >> 15
        u3 = (u2 * u) >> 15
        return self.c0 + ((self.c1 * u) >> 15) + ((self.c2 * u2) >> 15) + ((self.c3 * u3) >> 15)

    def sample(self, x, dither):
        self.phase += self.frequency(x + self.DITHER_GAIN * dither)
        return self.phase >> 16


# per lane: 52.5 counts at rest, about 40 counts per full scale, with its own bend
CONVERTER_CURVES = {
    "ia": (3440640, 2621440, -196608, -262144),
    "ib": (3407872, 2686976, -131072, -327680),
    "qa": (3473408, 2588672, -229376, -196608),
    "qb": (3424256, 2654208, -163840, -294912),
}


def ideal_table(lane, slope_q4=None):
    """Table that inverts a lane's tuning curve: offset at the code's centre, slope from the dither gain."""
    oscillator = RingOscillator(CONVERTER_CURVES[lane])
    # invert by search over the input, in output LSBs (2^-15 full scale = 1 LSB)
    points = []
    for u in range(-32768, 32768, 16):
        points.append((oscillator.frequency(u) / 65536.0, u))
    table = []
    for code in range(ENTRIES):
        best = min(points, key=lambda point: abs(point[0] - code))
        offset = best[1] if abs(best[0] - code) < 1.0 else 0
        slope = RingOscillator.DITHER_GAIN * 16 if slope_q4 is None else slope_q4
        table.append(make_entry(offset << 16, slope, 0))
    return table


# Table entries

def make_entry(offset, slope, reserved=0):
    return ((offset & 0xFFFFFFFF) << 32) | ((reserved & 0xFFFF) << 16) | (slope & 0xFFFF)


def entry_offset(entry):
    return signed(entry >> 32, 32)


def entry_slope(entry):
    return signed(entry, 16)


def correct(entry, dither):
    return entry_offset(entry) - entry_slope(entry) * dither * 4096


def output16(y_full):
    return clamp(floor_shift(y_full, 16), -32768, 32767)


def average(y_a, y_b):
    return clamp(floor_shift(y_a + y_b, 17), -32768, 32767)


def lms_delta(error, step):
    return clamp(floor_shift(error, step), -(2 ** 31 - 1), 2 ** 31 - 1)


def add_offset(entry, delta):
    offset = (entry_offset(entry) + delta) & 0xFFFFFFFF
    return (offset << 32) | (entry & 0xFFFFFFFF)


def statistics_add(entry, error):
    occupancy = min((entry >> 32) + 1, 0xFFFFFFFF)
    total = clamp(signed(entry, 32) + error, -(2 ** 31), 2 ** 31 - 1)
    return (occupancy << 32) | (total & 0xFFFFFFFF)


# Lanes, pairs and statistics

class Lanes:
    """Four lanes with delayed LMS, statistics and averaged output.

    Each call of sample() takes one converter launch edge m. Updates of a valid
    sample reach the correction of samples launched LOOP_DISTANCE or more edges
    later, and every update lands on the entry with all earlier updates in it.
    """

    def __init__(self, tables=None, statistics=None):
        self.tables = [list(t) for t in tables] if tables else [[0] * ENTRIES for _ in LANES]
        self.statistics = [list(s) for s in statistics] if statistics else [[0] * ENTRIES for _ in LANES]
        self.pending = []

    def _visible(self, lane, code, edge):
        # Entry as the correction of a sample at this edge sees it: the latest
        # value less the deltas of samples launched fewer than five edges before.
        entry = self.tables[lane][code]
        for pending_edge, pending_lane, pending_code, delta in self.pending:
            if pending_lane == lane and pending_code == code and edge - pending_edge < LOOP_DISTANCE:
                entry = add_offset(entry, -delta)
        return entry

    def sample(self, edge, codes, dither_a, dither_b, adapt=True, step=12, statistics_enable=True):
        """One valid sample; returns (avg_i, avg_q, y_full per lane)."""
        self.pending = [p for p in self.pending if edge - p[0] < LOOP_DISTANCE]
        dithers = (dither_a, dither_b, dither_a, dither_b)
        y_full = [correct(self._visible(lane, codes[lane], edge), dithers[lane]) for lane in range(4)]
        averages = []
        for pair in (0, 1):
            lane_a, lane_b = 2 * pair, 2 * pair + 1
            averages.append(average(y_full[lane_a], y_full[lane_b]))
            if statistics_enable:
                error = output16(y_full[lane_a]) - output16(y_full[lane_b])
                self.statistics[lane_a][codes[lane_a]] = statistics_add(
                    self.statistics[lane_a][codes[lane_a]], error)
                self.statistics[lane_b][codes[lane_b]] = statistics_add(
                    self.statistics[lane_b][codes[lane_b]], -error)
            if adapt:
                delta = lms_delta(y_full[lane_a] - y_full[lane_b], step)
                for lane, signed_delta in ((lane_a, -delta), (lane_b, delta)):
                    code = codes[lane]
                    self.tables[lane][code] = add_offset(self.tables[lane][code], signed_delta)
                    self.pending.append((edge, lane, code, signed_delta))
        return averages[0], averages[1], y_full


# Decimation

class Cic:
    """Third-order CIC by two on one channel, as 19-bit wrap-around arithmetic."""

    def __init__(self):
        self.history = [0, 0, 0]
        self.count = 0

    def push(self, x):
        y = x + 3 * self.history[0] + 3 * self.history[1] + self.history[2]
        self.history = [x, self.history[0], self.history[1]]
        self.count += 1
        if self.count % 2 == 0:
            return signed(y, 19)
        return None


def load_halfband_coefficients(hb1_taps=HB1_TAPS_DEFAULT, package=COEFFICIENT_PACKAGE):
    """Read HB1 (at hb1_taps) and HB2 from the generated coefficient package."""
    text = pathlib.Path(package).read_text()
    hb2_taps = int(re.search(r"HB2_TAPS\s*=\s*(\d+)", text).group(1))
    stage2_text, stage1_text = text.split("end else begin", 1)
    hb2 = [0] * hb2_taps
    for index, value in re.findall(r"^\s*(\d+):\s*value\s*=\s*(-?\d+);", stage2_text, re.M):
        hb2[int(index)] = int(value)
    block = re.search(r"^\s*%d:\s*begin(.*?)endcase" % hb1_taps, stage1_text, re.M | re.S)
    if block is None:
        raise ValueError(f"no HB1 coefficients for {hb1_taps} taps in {package}")
    hb1 = [0] * hb1_taps
    for index, value in re.findall(r"^\s*(\d+):\s*value\s*=\s*(-?\d+);", block.group(1), re.M):
        hb1[int(index)] = int(value)
    for name, taps in (("HB1", hb1), ("HB2", hb2)):
        if sum(taps) != 2 ** 17 or taps != taps[::-1]:
            raise ValueError(f"{name} coefficients break the half-band rules")
    return hb1, hb2


class Halfband:
    def __init__(self, coefficients):
        self.coefficients = list(coefficients)
        self.inputs = [0] * len(coefficients)
        self.count = 0

    def push(self, u):
        self.inputs = [u] + self.inputs[:-1]
        self.count += 1
        if self.count % 2 == 0:
            total = sum(h * x for h, x in zip(self.coefficients, self.inputs))
            return clamp(floor_shift(total + 2 ** 16, 17), -2 ** 18, 2 ** 18 - 1)
        return None


def stream_value(w):
    return clamp(floor_shift(w + 4, 3), -32768, 32767)


def stream_word(w_i, w_q):
    return ((stream_value(w_q) & 0xFFFF) << 16) | (stream_value(w_i) & 0xFFFF)


class Decimator:
    """CIC, FIFO order, HB1, HB2 and stream packing for I and Q."""

    def __init__(self, hb1, hb2):
        self.cic = [Cic(), Cic()]
        self.hb1 = [Halfband(hb1), Halfband(hb1)]
        self.hb2 = [Halfband(hb2), Halfband(hb2)]
        self.fifo_words = []
        self.stream = []

    def push(self, avg_i, avg_q):
        z = [self.cic[0].push(avg_i), self.cic[1].push(avg_q)]
        if z[0] is None:
            return None
        self.fifo_words.append(((z[1] & 0x7FFFF) << 19) | (z[0] & 0x7FFFF))
        v = [self.hb1[0].push(z[0]), self.hb1[1].push(z[1])]
        if v[0] is None:
            return None
        w = [self.hb2[0].push(v[0]), self.hb2[1].push(v[1])]
        if w[0] is None:
            return None
        word = stream_word(w[0], w[1])
        self.stream.append(word)
        return word


# Whole block for one uninterrupted run

def run_block(samples, tables, hb1, hb2, adapt=True, step=12, statistics_enable=True):
    """samples: (edge, codes[4], dither_a, dither_b) of consecutive valid samples.

    Returns the agc values, the final tables and statistics, and the stream words.
    """
    lanes = Lanes(tables)
    decimator = Decimator(hb1, hb2)
    agc = []
    for edge, codes, dither_a, dither_b in samples:
        avg_i, avg_q, _ = lanes.sample(edge, codes, dither_a, dither_b, adapt, step, statistics_enable)
        agc.append((avg_i, avg_q))
        decimator.push(avg_i, avg_q)
    return agc, lanes.tables, lanes.statistics, decimator.fifo_words, decimator.stream


# Expected-value case for the bench

def write_scoreboard_case(path, hb1_taps, seed=7, count=600):
    """Stimulus and expected values that the bench's own scoreboard must reproduce."""
    import random
    generator = random.Random(seed)
    hb1, hb2 = load_halfband_coefficients(hb1_taps)
    tables = []
    for lane in range(4):
        tables.append([make_entry(generator.randrange(-2 ** 31, 2 ** 31),
                                  generator.randrange(-2 ** 15, 2 ** 15),
                                  generator.randrange(2 ** 16)) for _ in range(ENTRIES)])
    dithers = dither_sequence(count)
    samples = []
    edge = 0
    for n in range(count):
        # mostly a few codes, so that the loop distances 1 to 8 all occur
        if n % 3 == 0:
            codes = [generator.randrange(106) for _ in range(4)]
        else:
            codes = [generator.choice((17, 40, 41, 105)) for _ in range(4)]
        dither_a, dither_b = dithers[n + 1]
        samples.append((edge, codes, dither_value(dither_a), dither_value(dither_b)))
        edge += 1 if n != 300 else 9
    step = 5
    agc, final_tables, final_statistics, fifo_words, stream = run_block(samples, tables, hb1, hb2,
                                                                        step=step)
    lines = [f"// generated by model/rancagua_adc_model.py --case {pathlib.Path(path).name} "
             f"(HB1_TAPS {hb1_taps}, seed {seed}); do not edit"]
    lines.append(f"{count:08x} {step:08x} {len(stream):08x} {len(fifo_words):08x}")
    for lane in range(4):
        lines += [f"{entry:016x}" for entry in tables[lane]]
    for edge, codes, dither_a, dither_b in samples:
        lines.append(f"{edge:08x} " + " ".join(f"{c:02x}" for c in codes)
                     + f" {dither_a & 15:x} {dither_b & 15:x}")
    for avg_i, avg_q in agc:
        lines.append(f"{avg_i & 0xFFFF:04x} {avg_q & 0xFFFF:04x}")
    for lane in range(4):
        lines += [f"{entry:016x}" for entry in final_tables[lane]]
    for lane in range(4):
        lines += [f"{entry:016x}" for entry in final_statistics[lane]]
    lines += [f"{word:010x}" for word in fifo_words]
    lines += [f"{word:08x}" for word in stream]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# Hand-worked checks

def self_check():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, want {want}")

    # Gray: 0..7 round trip, and the code of two words
    for value in range(8):
        expect(f"gray {value}", gray_to_binary(gray_encode(value)), value)
    expect("code 0", code_from_words(counters_to_word(100), counters_to_word(100)), 0)
    expect("code 105", code_from_words(counters_to_word(1000), counters_to_word(1105)), 105)
    expect("code 37", code_from_words(counters_to_word(2 ** 40 - 5), counters_to_word(2 ** 40 + 32)), 37)
    # one counter from 6 to 1 (gray 101 to 001) is an increment of 3
    expect("wrap", code_from_words(0b101, 0b001), 3)

    # Dither: the first edge shows the seed, the second s = 0x10 (so 0); after five
    # edges A has bits 20 and 2 set, which the sixth edge shows
    sequence = dither_sequence(8)
    expect("dither a 1", sequence[1], (1, 1))
    expect("dither a 2", sequence[2][0], 0)
    expect("dither a 6", sequence[6][0], 4)
    expect("dither b 2", sequence[2][1], 0)

    # Correction: O = 3.5 LSB, S = 2 LSB per step, d = -3: y = 3.5 + 6 = 9.5
    entry = make_entry(int(3.5 * 65536), 32, 0xBEEF)
    expect("y_full", correct(entry, -3), int(9.5 * 65536))
    expect("y16", output16(int(9.5 * 65536)), 9)
    expect("y16 negative", output16(-1), -1)
    expect("y16 clamp", output16(-(2 ** 33)), -32768)
    expect("avg", average(int(9.5 * 65536), int(-0.25 * 65536)), 4)
    expect("avg floor", average(-1, 0), -1)
    expect("delta", lms_delta(-5, 1), -3)
    expect("delta clamp", lms_delta(-(2 ** 34), 0), -(2 ** 31 - 1))
    expect("offset wrap", entry_offset(add_offset(make_entry(2 ** 31 - 1, 0), 1)), -(2 ** 31))
    expect("stats saturate", statistics_add((0xFFFFFFFF << 32) | 0x7FFFFFFF, 5),
           (0xFFFFFFFF << 32) | 0x7FFFFFFF)
    expect("stats negative", statistics_add(0, -7), (1 << 32) | 0xFFFFFFF9)

    # Delayed LMS: the same entry at distances 1 and 5, step 0, offsets only
    lanes = Lanes([[make_entry(100 << 16, 16)] * ENTRIES, [make_entry(0, 16)] * ENTRIES,
                   [make_entry(0, 0)] * ENTRIES, [make_entry(0, 0)] * ENTRIES])
    lanes.sample(0, [5, 5, 5, 5], 0, 0, step=0)
    # sample 1 still sees O_a = 100, so e = 100 again and the updates add
    lanes.sample(1, [5, 5, 5, 5], 0, 0, step=0)
    expect("lms distance 1", entry_offset(lanes.tables[0][5]) >> 16, -100)
    lanes.sample(6, [5, 5, 5, 5], 0, 0, step=0)
    # sample 6 sees both updates: O_a = -100, O_b = 200, e = -300
    expect("lms distance 5", entry_offset(lanes.tables[1][5]) >> 16, -100)
    expect("slope kept", entry_slope(lanes.tables[0][5]), 16)

    # CIC: a unit step gives 1, 4, 7, 8, 8 at y[0..4], so z = 4, 8, 8
    cic = Cic()
    outputs = [cic.push(1) for _ in range(6)]
    expect("cic", [z for z in outputs if z is not None], [4, 8, 8])

    # Half-band: DC of 8 through unity gain stays 8, and rounding of a half
    band = Halfband([2 ** 15, 2 ** 16, 2 ** 15])
    outputs = [band.push(8) for _ in range(6)]
    expect("halfband dc", [v for v in outputs if v is not None][-1], 8)
    expect("stream round", stream_value(-4), 0)
    expect("stream round down", stream_value(-5), -1)
    expect("stream word", stream_word(8, -8), 0xFFFF0001)

    for failure in failures:
        print(f"FAIL: {failure}", file=sys.stderr)
    print("model self-check:", "PASS" if not failures else "FAIL")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="run the hand-worked checks")
    parser.add_argument("--case", type=pathlib.Path, help="write the scoreboard case file")
    parser.add_argument("--hb1-taps", type=int, default=HB1_TAPS_DEFAULT)
    arguments = parser.parse_args()
    if arguments.case:
        write_scoreboard_case(arguments.case, arguments.hb1_taps)
        return 0
    return self_check()


if __name__ == "__main__":
    sys.exit(main())
