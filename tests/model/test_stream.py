"""Packet parsing, output packing and the hex file formats."""

import pathlib
import random
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import dot_model as model  # noqa: E402

RNG = random.Random(11)


# hand-built packets, independent of the model's encoder

def config(count, tag, extra=0, last=True):
    return [((1 << 124) | (tag << 16) | count | extra, last)]


def lanes(values, width):
    return sum((value & ((1 << width) - 1)) << (width * index) for index, value in enumerate(values))


def sample(scales, dense, vectors, header=2 << 124):
    """Scales, dense values and vectors given for every lane the packet carries."""
    beats = [header]
    beats += [lanes(scales[8 * s:8 * s + 8], 16) for s in range(4)]
    beats += [lanes(dense[8 * d:8 * d + 8], 16) for d in range(16)]
    for group in range(len(vectors) // 16):
        for element in range(128):
            beats.append(lanes([vectors[16 * group + v][element] for v in range(16)], 8))
    return [(data, index == len(beats) - 1) for index, data in enumerate(beats)]


def random_sample(lanes_carried):
    scales = [0x3F80 | RNG.getrandbits(7) | (RNG.getrandbits(1) << 15) for _ in range(32)]
    dense = [RNG.getrandbits(16) for _ in range(128)]
    vectors = [[RNG.randint(-128, 127) for _ in range(128)] for _ in range(lanes_carried)]
    return sample(scales, dense, vectors)


def retime(beats, length):
    """Cuts or stretches a packet so that in_last falls on beat length - 1."""
    beats = [(data, False) for data, _ in beats[:length]]
    while len(beats) < length:
        beats.append((RNG.getrandbits(128), False))
    beats[-1] = (beats[-1][0], True)
    return beats


def values_of(packet):
    return [(beat.data >> (16 * lane)) & 0xFFFF for beat in packet for lane in range(16)]


class Sizes(unittest.TestCase):

    def test_packet_words(self):
        for count, words in [(2, 9), (16, 16), (17, 17), (27, 30), (32, 39)]:
            self.assertEqual(model.packet_words(count), words, count)

    def test_sample_length(self):
        for count, beats in [(2, 149), (16, 149), (17, 277), (27, 277), (32, 277)]:
            self.assertEqual(model.sample_length(count), beats, count)

    def test_output_packets(self):
        for count, words in [(2, 9), (16, 16), (17, 17), (27, 30), (32, 39)]:
            tag = 0x1000 + count
            stream = config(count, tag) + random_sample(16 if count <= 16 else 32)
            packets, dropped = model.run(stream)
            self.assertEqual(dropped, [])
            self.assertEqual(len(packets), 1)
            packet = packets[0]
            self.assertEqual(len(packet), words, count)
            self.assertEqual([beat.last for beat in packet], [False] * (words - 1) + [True])
            self.assertEqual({beat.tag for beat in packet}, {tag})
            values = values_of(packet)
            results = 128 + count * (count - 1) // 2
            self.assertEqual(values[results:], [0] * (16 * words - results), count)


class Packing(unittest.TestCase):

    def test_row_major_order(self):
        # G = 1 for every pair and s_v = 2^(2^v), so result (i, j) is 2^(2^i + 2^j)
        exponents = [1, 2, 4, 8, 16]
        scales = [(127 + e) << 7 for e in exponents] + [0] * 27
        vectors = [[1] + [0] * 127 for _ in range(5)] + [[0] * 128] * 11
        dense = list(range(128))
        packets, _ = model.run(config(5, 0x0005) + sample(scales, dense, vectors))
        self.assertEqual(len(packets[0]), 9)

        expected = [0x4100, 0x4200, 0x4280, 0x4400, 0x4480, 0x4580, 0x4800, 0x4880, 0x4980, 0x4B80]
        self.assertEqual(packets[0][8].data, lanes(expected + [0] * 6, 16))

    def test_result_index(self):
        self.assertEqual(model.result_index(1, 0), 128)
        self.assertEqual(model.result_index(2, 1), 130)
        self.assertEqual(model.result_index(3, 0), 131)
        self.assertEqual(model.result_index(26, 25), 128 + 350)

    def test_dense_copied_unchanged(self):
        dense = [0xFFFF, 0x7F81, 0x8000, 0x0001, 0x7FC0, 0xFF80] + [RNG.getrandbits(16) for _ in range(122)]
        beats = sample([0x3F80] * 32, dense, [[0] * 128] * 16)
        packets, _ = model.run(config(16, 0x0016) + beats)
        self.assertEqual(values_of(packets[0])[:128], dense)

        # word w is dense beat 2w + 1 over dense beat 2w
        dense_beats = [data for data, _ in beats[5:21]]
        for word in range(8):
            self.assertEqual(packets[0][word].data, dense_beats[2 * word] | (dense_beats[2 * word + 1] << 128))

    def test_values_against_direct_sum(self):
        scales = [RNG.choice([0x3F80, 0x4000, 0xBF00, 0x0001, 0x7F80, 0x7FC0, 0x0000]) for _ in range(32)]
        vectors = [[RNG.randint(-128, 127) for _ in range(128)] for _ in range(32)]
        dense = [RNG.getrandbits(16) for _ in range(128)]
        packets, _ = model.run(config(32, 0x0032) + sample(scales, dense, vectors))
        values = values_of(packets[0])
        for i in range(1, 32):
            for j in range(i):
                gram = sum(vectors[i][k] * vectors[j][k] for k in range(128))
                self.assertEqual(values[128 + i * (i - 1) // 2 + j], model.scale(gram, scales[i], scales[j]))

    def test_gram_extremes(self):
        negative = [-128] * 128
        positive = [127] * 128
        gram = model.gram_matrix([negative, positive, [0] * 128])
        self.assertEqual(gram[0][0], 1 << 21)
        self.assertEqual(gram[1][0], -2080768)
        self.assertEqual(gram[2][1], 0)

        scales = [0x3F80] * 32
        vectors = [negative, negative] + [positive] * 14
        packets, _ = model.run(config(2, 0) + sample(scales, [0] * 128, vectors))
        self.assertEqual(values_of(packets[0])[128], 0x4A00)

    def test_signed_elements(self):
        vectors = [[-1] * 128, [1] * 128] + [[0] * 128] * 14
        packets, _ = model.run(config(2, 0) + sample([0x3F80] * 32, [0] * 128, vectors))
        self.assertEqual(values_of(packets[0])[128], 0xC300)

    def test_dont_care_lanes(self):
        scales = [0x3F80 + v for v in range(32)]
        vectors = [[RNG.randint(-128, 127) for _ in range(128)] for _ in range(32)]
        noisy_scales = scales[:17] + [RNG.getrandbits(16) for _ in range(15)]
        noisy_vectors = vectors[:17] + [[RNG.randint(-128, 127) for _ in range(128)] for _ in range(15)]
        first, _ = model.run(config(17, 1) + sample(scales, [0] * 128, vectors))
        second, _ = model.run(config(17, 1) + sample(noisy_scales, [0] * 128, noisy_vectors))
        self.assertEqual(first, second)

    def test_encoder_matches_hand_layout(self):
        scales = [RNG.getrandbits(16) for _ in range(32)]
        dense = [RNG.getrandbits(16) for _ in range(128)]
        vectors = [[RNG.randint(-128, 127) for _ in range(128)] for _ in range(32)]
        self.assertEqual(model.encode_sample(scales, dense, vectors), sample(scales, dense, vectors))
        self.assertEqual(model.encode_config(17, 0xABCD, ignored=0xFFC0), config(17, 0xABCD, extra=0xFFC0))


class Configuration(unittest.TestCase):

    def test_reset_defaults(self):
        packets, dropped = model.run(random_sample(32))
        self.assertEqual(dropped, [])
        self.assertEqual(len(packets[0]), 30)
        self.assertEqual(packets[0][0].tag, 0)

    def test_applies_to_later_samples(self):
        stream = config(2, 0x1234) + random_sample(16) + config(2, 0x5678) + random_sample(16)
        packets, _ = model.run(stream)
        self.assertEqual([packet[0].tag for packet in packets], [0x1234, 0x5678])
        self.assertEqual([len(packet) for packet in packets], [9, 9])

    def test_ignored_header_bits(self):
        extra = (0xABC << 112) | (0x1234 << 32) | (0x3FF << 6)
        header = (2 << 124) | (RNG.getrandbits(124))
        beats = random_sample(16)
        beats[0] = (header, False)
        packets, dropped = model.run(config(16, 0x0BB0, extra=extra) + beats)
        self.assertEqual(dropped, [])
        self.assertEqual(len(packets[0]), 16)
        self.assertEqual(packets[0][0].tag, 0x0BB0)


class Malformed(unittest.TestCase):

    def assert_dropped(self, bad, spans):
        """bad sits between two good samples at N = 16, and spans are its dropped beat ranges."""
        good = config(16, 0x0016) + random_sample(16)
        stream = good + bad + random_sample(16)
        packets, dropped = model.run(stream)
        self.assertEqual(len(packets), 2)
        self.assertEqual([packet[0].tag for packet in packets], [0x0016, 0x0016])
        self.assertEqual([len(packet) for packet in packets], [16, 16])
        offset = len(good)
        self.assertEqual([(packet.first - offset, packet.last - offset) for packet in dropped], spans)

    def test_unknown_kind(self):
        for kind in [0] + list(range(3, 16)):
            with self.subTest(kind=kind):
                self.assert_dropped([(kind << 124, True)], [(0, 0)])
        bad = [((15 << 124) | RNG.getrandbits(124), index == 4) for index in range(5)]
        self.assert_dropped(bad, [(0, 4)])

        # exactly as long as a sample
        bad = random_sample(16)
        bad[0] = ((3 << 124) | 1, False)
        self.assert_dropped(bad, [(0, 148)])

    def test_bad_vector_count(self):
        for count in (0, 1, 33, 48, 63):
            with self.subTest(count=count):
                self.assert_dropped(config(count, 0xEEEE), [(0, 0)])

    def test_configuration_without_last(self):
        bad = config(2, 0xEEEE, last=False) + config(3, 0xEEEE, last=False) + config(4, 0xEEEE)
        self.assert_dropped(bad, [(0, 2)])

    def test_sample_ends_early(self):
        for length in (1, 5, 21, 148):
            with self.subTest(length=length):
                self.assert_dropped(retime(random_sample(16), length), [(0, length - 1)])

    def test_sample_ends_late(self):
        for extra in (1, 3):
            with self.subTest(extra=extra):
                bad = retime(random_sample(16), 149 + extra)
                # the final beat looks like a good configuration
                bad[-1] = config(2, 0xEEEE)[0]
                self.assert_dropped(bad, [(0, 148 + extra)])

    def test_group_boundary(self):
        stream = config(17, 0x0017) + random_sample(16) + random_sample(32)
        packets, dropped = model.run(stream)
        self.assertEqual([(packet.first, packet.last) for packet in dropped], [(1, 149)])
        self.assertEqual(len(packets), 1)
        self.assertEqual(len(packets[0]), 17)

    def test_drops_in_order(self):
        stream = (config(0, 1) + [(0, True)] + retime(random_sample(16), 3)
                  + config(16, 1) + config(64 + 1, 1))
        _, dropped = model.run(stream)
        self.assertEqual([packet.first for packet in dropped], [0, 1, 2, 6])

    def test_partial_stream(self):
        stream = config(2, 0) + random_sample(16)[:10]
        with self.assertRaises(ValueError):
            model.run(stream)
        packets, dropped = model.run(stream, allow_partial=True)
        self.assertEqual((packets, dropped), ([], []))


class Files(unittest.TestCase):

    def test_stream_round_trip(self):
        stream = config(2, 0x00AB) + random_sample(16)
        text = model.format_stream(stream, "test")
        lines = text.splitlines()
        self.assertEqual(lines[-1], "f" * 33)
        self.assertTrue(all(len(line) == 33 for line in lines[1:]))
        self.assertEqual(model.read_stream(lines), stream)

    def test_output_round_trip(self):
        packets, _ = model.run(config(2, 0x00AB) + random_sample(16))
        lines = model.format_output(packets, "test").splitlines()
        self.assertTrue(all(len(line) == 69 for line in lines[1:]))
        self.assertEqual(lines[1][:5], "000ab")
        self.assertEqual(lines[9][:5], "100ab")
        self.assertEqual(model.read_output(lines), packets)

    def test_bad_files_rejected(self):
        good = "1" + "0" * 32
        for lines in ([good], [good[:-1], "f" * 33], ["2" + "0" * 32, "f" * 33], [good, "f" * 32]):
            with self.subTest(lines=lines):
                with self.assertRaises(ValueError):
                    model.read_stream(lines)

    def test_command_line(self):
        stream = config(2, 0x00CD) + random_sample(16) + config(1, 0)
        packets, _ = model.run(stream)
        with tempfile.TemporaryDirectory() as folder:
            folder = pathlib.Path(folder)
            (folder / "in.hex").write_text(model.format_stream(stream, "test"))
            command = [sys.executable, str(ROOT / "model" / "dot_model.py"), str(folder / "in.hex"),
                       "-o", str(folder / "out.hex"), "--errors", str(folder / "errors.txt")]
            subprocess.run(command, check=True, capture_output=True)
            self.assertEqual(model.read_output((folder / "out.hex").read_text().splitlines()), packets)
            self.assertEqual((folder / "errors.txt").read_text().splitlines()[-1], "1")

            (folder / "in.hex").write_text(model.format_stream(stream[:-2], "test"))
            result = subprocess.run(command, capture_output=True)
            self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
