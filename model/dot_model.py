#!/usr/bin/env python3
"""Bit-exact reference model of the Auxerre-DOT engine at packet level."""

import argparse
import sys
from collections import namedtuple

# sizes from dot_pkg
ELEMENTS = 128
GROUP_VECTORS = 16
MIN_VECTORS = 2
MAX_VECTORS = 32
RESET_VECTORS = 27
KIND_CONFIG = 1
KIND_SAMPLE = 2
IN_BITS = 128
OUT_BITS = 256
TAG_BITS = 16

# packet layout
SCALE_BEATS = 4
DENSE_BEATS = 16
DENSE_VALUES = 128
BEAT_VALUES = OUT_BITS // 16
CONFIG_FIELDS = (0xF << 124) | (0xFFFF << 16) | 0x3F

# file formats
IN_DIGITS = 33
OUT_DIGITS = 69

# BF16 codes
CANONICAL_NAN = 0x7FC0
INFINITY = 0x7F80
SIGN_BIT = 0x8000

OutputBeat = namedtuple("OutputBeat", "data last tag")
DroppedPacket = namedtuple("DroppedPacket", "first last reason")


def ceil_divide(numerator, denominator):
    return -(-numerator // denominator)


def groups(count):
    return ceil_divide(count, GROUP_VECTORS)


def sample_length(count):
    return 1 + SCALE_BEATS + DENSE_BEATS + ELEMENTS * groups(count)


def result_count(count):
    return count * (count - 1) // 2


def packet_words(count):
    return ceil_divide(DENSE_VALUES + result_count(count), BEAT_VALUES)


def result_index(i, j):
    return DENSE_VALUES + i * (i - 1) // 2 + j


# BF16 arithmetic

def is_nan(bits):
    return (bits & 0x7F80) == 0x7F80 and (bits & 0x007F) != 0


def is_infinite(bits):
    return (bits & 0x7FFF) == INFINITY


def is_zero(bits):
    return (bits & 0x7FFF) == 0


def significand_and_exponent(bits):
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if exponent == 0:
        return fraction, 1
    return fraction | 0x80, exponent


def round_magnitude(magnitude, exponent):
    """BF16 code without sign of magnitude x 2^exponent, for a magnitude above zero."""
    top = magnitude.bit_length() - 1 + exponent
    quantum = max(top - 7, -133)
    shift = quantum - exponent

    if shift <= 0:
        steps = magnitude << -shift
    else:
        steps = magnitude >> shift
        remainder = magnitude - (steps << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and steps & 1):
            steps += 1

    # A carry to 256 steps, or a subnormal that rounds up to 128, lands on
    # the next exponent code by itself because the hidden bit adds to the field.
    code = ((quantum + 133) << 7) + steps
    return min(code, INFINITY)


def scale(gram, scale_i, scale_j):
    """BF16 code of gram x s_i x s_j, rounded once to nearest even."""
    if is_nan(scale_i) or is_nan(scale_j):
        return CANONICAL_NAN

    negative = (gram < 0) ^ bool(scale_i & SIGN_BIT) ^ bool(scale_j & SIGN_BIT)
    sign = SIGN_BIT if negative else 0
    any_zero = gram == 0 or is_zero(scale_i) or is_zero(scale_j)

    if is_infinite(scale_i) or is_infinite(scale_j):
        return CANONICAL_NAN if any_zero else sign | INFINITY
    if any_zero:
        return sign

    significand_i, exponent_i = significand_and_exponent(scale_i)
    significand_j, exponent_j = significand_and_exponent(scale_j)
    magnitude = abs(gram) * significand_i * significand_j
    return sign | round_magnitude(magnitude, exponent_i + exponent_j - 268)


def signed_byte(value):
    return value - 256 if value & 0x80 else value


def dot(vector_a, vector_b):
    return sum(a * b for a, b in zip(vector_a, vector_b))


def gram_matrix(vectors):
    return [[dot(row, column) for column in vectors] for row in vectors]


# packet decode

def lane(word, index, width):
    return (word >> (width * index)) & ((1 << width) - 1)


def decode_sample(beats, count):
    scale_beats = beats[1:1 + SCALE_BEATS]
    dense_beats = beats[1 + SCALE_BEATS:1 + SCALE_BEATS + DENSE_BEATS]
    group_beats = beats[1 + SCALE_BEATS + DENSE_BEATS:]

    scales = [lane(scale_beats[v // 8], v % 8, 16) for v in range(count)]
    dense = [lane(dense_beats[v // 8], v % 8, 16) for v in range(DENSE_VALUES)]
    vectors = []
    for v in range(count):
        first = ELEMENTS * (v // GROUP_VECTORS)
        column = v % GROUP_VECTORS
        vectors.append([signed_byte(lane(beat, column, 8)) for beat in group_beats[first:first + ELEMENTS]])
    return scales, dense, vectors


def sample_values(scales, dense, vectors):
    gram = gram_matrix(vectors)
    values = list(dense)
    for i in range(1, len(vectors)):
        for j in range(i):
            values.append(scale(gram[i][j], scales[i], scales[j]))
    return values


def pack(values, tag):
    words = ceil_divide(len(values), BEAT_VALUES)
    padded = values + [0] * (words * BEAT_VALUES - len(values))
    beats = []
    for word in range(words):
        data = 0
        for position in range(BEAT_VALUES):
            data |= padded[word * BEAT_VALUES + position] << (16 * position)
        beats.append(OutputBeat(data, word == words - 1, tag))
    return beats


# packet encode

def encode_config(count, tag, ignored=0):
    """One-beat configuration packet. Bits set in ignored outside kind, N and tag are carried along."""
    data = (KIND_CONFIG << 124) | ((tag & 0xFFFF) << 16) | (count & 0x3F)
    return [(data | (ignored & ~CONFIG_FIELDS), True)]


def encode_sample(scales, dense, vectors, ignored=0):
    """Beats of a sample carrying len(vectors) vector lanes. Lanes beyond the current N are don't-care."""
    group_count = groups(len(vectors))
    scales = list(scales) + [0] * (8 * SCALE_BEATS - len(scales))
    vectors = list(vectors) + [[0] * ELEMENTS] * (GROUP_VECTORS * group_count - len(vectors))

    header = (KIND_SAMPLE << 124) | (ignored & ~(0xF << 124))
    beats = [header]
    for word in range(SCALE_BEATS):
        beats.append(sum((scales[8 * word + m] & 0xFFFF) << (16 * m) for m in range(8)))
    for word in range(DENSE_BEATS):
        beats.append(sum((dense[8 * word + m] & 0xFFFF) << (16 * m) for m in range(8)))
    for group in range(group_count):
        for element in range(ELEMENTS):
            beat = 0
            for v in range(GROUP_VECTORS):
                beat |= (vectors[GROUP_VECTORS * group + v][element] & 0xFF) << (8 * v)
            beats.append(beat)
    return [(data, index == len(beats) - 1) for index, data in enumerate(beats)]


# engine

class DotEngine:
    """Takes input beats in order and collects output packets and dropped packets."""

    def __init__(self):
        self.count = RESET_VECTORS
        self.tag = 0
        self.packets = []
        self.dropped = []
        self.beats_taken = 0
        self.open_beats = []

    def take(self, data, last):
        if not 0 <= data < 1 << IN_BITS:
            raise ValueError("input beat %d is not a 128-bit value" % self.beats_taken)
        self.open_beats.append(data)
        self.beats_taken += 1
        if last:
            beats = self.open_beats
            self.open_beats = []
            self.close_packet(beats)

    def close_packet(self, beats):
        kind = beats[0] >> 124
        if kind == KIND_CONFIG:
            reason = self.configure(beats)
        elif kind == KIND_SAMPLE:
            reason = self.compute(beats)
        else:
            reason = "unknown kind %d" % kind
        if reason:
            first = self.beats_taken - len(beats)
            self.dropped.append(DroppedPacket(first, self.beats_taken - 1, reason))

    def configure(self, beats):
        count = beats[0] & 0x3F
        if len(beats) != 1:
            return "configuration of %d beats" % len(beats)
        if not MIN_VECTORS <= count <= MAX_VECTORS:
            return "vector count %d" % count
        self.count = count
        self.tag = (beats[0] >> 16) & 0xFFFF
        return None

    def compute(self, beats):
        expected = sample_length(self.count)
        if len(beats) != expected:
            return "sample of %d beats, %d expected" % (len(beats), expected)
        scales, dense, vectors = decode_sample(beats, self.count)
        self.packets.append(pack(sample_values(scales, dense, vectors), self.tag))
        return None


def run(stream, allow_partial=False):
    """Returns (packets, dropped) for a list of (data, last) input beats."""
    engine = DotEngine()
    for data, last in stream:
        engine.take(data, bool(last))
    if engine.open_beats and not allow_partial:
        raise ValueError("stream ends inside a packet of %d beats" % len(engine.open_beats))
    return engine.packets, engine.dropped


# hex files

def read_hex(lines, digits):
    """Values of a $readmemh-style file up to its terminator line of all f digits."""
    values = []
    for number, line in enumerate(lines, 1):
        text = line.split("//")[0].strip()
        if not text:
            continue
        if len(text) != digits or any(c not in "0123456789abcdefABCDEF" for c in text):
            raise ValueError("line %d: expected %d hex digits, got %r" % (number, digits, text))
        if text.lower() == "f" * digits:
            return values
        values.append(int(text, 16))
    raise ValueError("no terminator line of %d f digits" % digits)


def read_stream(lines):
    stream = []
    for value in read_hex(lines, IN_DIGITS):
        last = value >> IN_BITS
        if last > 1:
            raise ValueError("in_last digit of %032x is %x" % (value & ((1 << IN_BITS) - 1), last))
        stream.append((value & ((1 << IN_BITS) - 1), bool(last)))
    return stream


def format_stream(stream, comment):
    lines = ["// " + comment]
    for data, last in stream:
        lines.append("%d%032x" % (int(last), data))
    lines.append("f" * IN_DIGITS)
    return "\n".join(lines) + "\n"


def format_output(packets, comment):
    lines = ["// " + comment]
    for packet in packets:
        for beat in packet:
            lines.append("%d%04x%064x" % (int(beat.last), beat.tag, beat.data))
    lines.append("f" * OUT_DIGITS)
    return "\n".join(lines) + "\n"


def read_output(lines):
    packets = []
    current = []
    for value in read_hex(lines, OUT_DIGITS):
        last = value >> (OUT_BITS + TAG_BITS)
        if last > 1:
            raise ValueError("out_last digit is %x" % last)
        tag = (value >> OUT_BITS) & 0xFFFF
        current.append(OutputBeat(value & ((1 << OUT_BITS) - 1), bool(last), tag))
        if last:
            packets.append(current)
            current = []
    if current:
        raise ValueError("output ends inside a packet")
    return packets


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected output stream of the Auxerre-DOT engine.")
    parser.add_argument("stream", help="input beats, 33 hex digits a line {in_last, in_data}")
    parser.add_argument("-o", "--output", help="output beats, 69 hex digits a line (default stdout)")
    parser.add_argument("--errors", help="file for the number of dropped packets, in decimal")
    arguments = parser.parse_args(argv)

    try:
        with open(arguments.stream) as handle:
            stream = read_stream(handle)
        packets, dropped = run(stream)
    except ValueError as error:
        print("dot_model: %s: %s" % (arguments.stream, error), file=sys.stderr)
        return 1

    text = format_output(packets, "generated by model/dot_model.py")
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    if arguments.errors:
        with open(arguments.errors, "w") as handle:
            handle.write("// generated by model/dot_model.py\n%d\n" % len(dropped))

    for packet in dropped:
        print("dot_model: dropped beats %d to %d, %s" % packet, file=sys.stderr)
    print("dot_model: %d packets, %d dropped" % (len(packets), len(dropped)), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
