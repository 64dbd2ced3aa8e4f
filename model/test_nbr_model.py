"""Self-test of the neighbor table reference model."""

import random
import unittest

import nbr_model as m


def header(command, index=0, sequence=0, marker=m.MARKER):
    return marker << 24 | command << 20 | sequence << 12 | index


class Code(unittest.TestCase):

    def test_columns(self):
        self.assertEqual(m.COLUMNS[:5], [3, 5, 6, 7, 9])
        self.assertEqual(m.COLUMNS[56], 63)
        self.assertEqual(len(set(m.COLUMNS)), 57)

    def test_examples(self):
        self.assertEqual(m.encode(0), 0x0600_0000_0000_0000)
        self.assertEqual(m.encode(m.entry(0x0123_4567_89AB, 0x05, True)), 0x6905_0123_4567_89AB)

    def test_stuck_words_are_uncorrectable(self):
        for word in (0, (1 << 64) - 1):
            self.assertEqual(m.decode(word)[1], "uncorrectable")
            response = m.response_of(word)
            self.assertTrue(response.uncorrectable)
            self.assertFalse(response.hit)

    def test_single_and_double_errors(self):
        rng = random.Random(7)
        for _ in range(20):
            data = rng.getrandbits(57)
            word = m.encode(data)
            self.assertEqual(m.decode(word), (data, "ok"))
            for bit in range(64):
                self.assertEqual(m.decode(word ^ 1 << bit), (data, "corrected"))
            first, second = rng.sample(range(64), 2)
            self.assertEqual(m.decode(word ^ 1 << first ^ 1 << second)[1], "uncorrectable")


class Configuration(unittest.TestCase):

    def setUp(self):
        self.table = m.NeighborTable()

    def test_reset_notice_and_initial_entries(self):
        self.assertEqual(self.table.reset(), [0xA5F0_0000] * 5)
        self.assertEqual(self.table.lookup(0xFFF), m.Response(False, False, 0, 0))
        self.assertEqual(self.table.counters, [0, 0])

    def test_write_then_read(self):
        h = header(m.WRITE, 0x123, sequence=0x5A)
        data = m.entry(0x0123_4567_89AB, 0x05, True)
        self.assertEqual(self.table.execute([h, data & 0xFFFF_FFFF, 0xFE00_0000 | data >> 32]), [h, m.OK])
        h = header(m.READ, 0x123)
        self.assertEqual(self.table.execute([h]), [h, m.OK, 0x4567_89AB, 0x0105_0123])
        self.assertEqual(self.table.lookup(0x123), m.Response(True, False, 0x0123_4567_89AB, 0x05))

    def test_malformed_packets(self):
        bad = header(m.READ, marker=0x5A)
        self.assertEqual(self.table.execute([bad, 1, 2, 3, 4]), [bad, m.BAD_HEADER])
        unknown = header(7)
        self.assertEqual(self.table.execute([unknown]), [unknown, m.BAD_COMMAND])
        short = header(m.WRITE)
        self.assertEqual(self.table.execute([short, 1]), [short, m.BAD_LENGTH])

    def test_stuck_words_written_raw(self):
        for low, high in ((0, 0), (0xFFFF_FFFF, 0xFFFF_FFFF)):
            self.table.execute([header(m.WRITE_RAW, 0x010), low, high])
            answer = self.table.execute([header(m.READ, 0x010)])
            self.assertEqual(answer[1], m.UNCORRECTABLE)
            self.assertEqual(answer[2:], [low, high & 0x1FF_FFFF])
            self.assertEqual(self.table.lookup(0x010), m.Response(False, True, (1 << 48) - 1 if low else 0,
                                                                  0xFF if low else 0))
        self.assertEqual(self.table.counters, [0, 2])

    def test_read_commands_are_not_counted(self):
        single = m.encode(m.entry(0x5, 1, True)) ^ 1 << 40
        double = m.encode(m.entry(0x6, 2, True)) ^ 1 << 3 ^ 1 << 50
        self.table.execute([header(m.WRITE_RAW, 0x005), single & 0xFFFF_FFFF, single >> 32])
        self.table.execute([header(m.WRITE_RAW, 0x006), double & 0xFFFF_FFFF, double >> 32])
        self.assertEqual(self.table.execute([header(m.READ, 0x005)])[1], m.CORRECTED)
        self.assertEqual(self.table.execute([header(m.READ, 0x006)])[1], m.UNCORRECTABLE)
        self.assertEqual(self.table.counters, [0, 0])
        for _ in range(3):
            self.table.lookup(0x005)
        self.table.lookup(0x006)
        self.assertEqual(self.table.counters, [3, 1])

    def test_counters_saturate_and_clear(self):
        word = m.encode(m.entry(1, 2, True)) ^ 1 << 9
        self.table.execute([header(m.WRITE_RAW, 0x020), word & 0xFFFF_FFFF, word >> 32])
        self.table.execute([header(m.SET_COUNTERS), 0xFFFF_FFFE, 3])
        for _ in range(3):
            self.assertEqual(self.table.lookup(0x020), m.Response(True, False, 1, 2))
        h = header(m.CLEAR_COUNTERS)
        self.assertEqual(self.table.execute([h]), [h, m.OK, 0xFFFF_FFFF, 3])
        self.assertEqual(self.table.execute([header(m.READ_COUNTERS)])[2:], [0, 0])


class Ordering(unittest.TestCase):

    def setUp(self):
        self.table = m.NeighborTable()
        self.new = m.entry(0xAB, 9, True)
        self.old = m.entry(0xCD, 8, True)
        self.table.write(0x008, m.encode(self.old))
        self.table.answer_started()

    def test_responses_in_request_order(self):
        self.table.accept(3, 0x008)
        self.table.accept(3, 0x001)
        with self.assertRaises(m.ModelError):
            self.table.respond(3, m.Response(False, False, 0, 0))

    def test_write_against_lookups(self):
        self.table.accept(0, 0x008)
        self.table.accept(0, 0x008)
        self.table.write(0x008, m.encode(self.new))
        self.table.accept(1, 0x008)
        self.table.answer_started()
        self.table.accept(2, 0x008)

        new = m.Response(True, False, 0xAB, 9)
        old = m.Response(True, False, 0xCD, 8)
        self.table.respond(0, new)
        with self.assertRaises(m.ModelError):
            self.table.respond(0, old)
        self.table.respond(1, old)
        with self.assertRaises(m.ModelError):
            self.table.respond(2, old)

    def test_tag_limit(self):
        for _ in range(m.TAGS):
            self.table.accept(5, 0)
        with self.assertRaises(m.ModelError):
            self.table.accept(5, 0)


if __name__ == "__main__":
    unittest.main()
