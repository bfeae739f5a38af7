import unittest
import zlib

import quetta_model as q

RESET = [0, 1, 2, 3, 4, 5, 6]
ROTATED = [1, 2, 3, 4, 5, 6, 0]
REPEATED = [3, 3, 0, 7, 7, 1, 0]
HIGH = [6, 6, 6, 6, 6, 6, 6]


def encode(ranks):
    low = sum(rank << (3 * j) for j, rank in enumerate(ranks[:5]))
    return low, ranks[5] | ranks[6] << 3


def program(model, tables):
    for ordering, ranks in enumerate(tables):
        low, high = encode(ranks)
        model.write(q.ADDRESS_ORDER + 2 * ordering, low, 0)
        model.write(q.ADDRESS_ORDER + 2 * ordering + 1, high, 0)


def vectors(model, count):
    return [sum(((model.accumulator >> (64 * bank + pixel)) & 1) << bank for bank in range(q.BANKS))
            for pixel in range(count)]


def flat_field(model, code, motion, time=0, start=True, count=q.FIELD_PIXELS):
    for pixel in range(count):
        model.pixel(code, motion, start and pixel == 0, time + pixel)


class RankOrder(unittest.TestCase):
    def test_reset_rotation(self):
        self.assertEqual(q.reset_ranks(0), RESET)
        self.assertEqual(q.reset_ranks(2), [2, 3, 4, 5, 6, 0, 1])

    def test_repeated_ranks(self):
        self.assertEqual(q.positions(REPEATED), [3, 4, 0, 5, 6, 2, 1])
        self.assertEqual(q.lit_mask(REPEATED, 1), 1 << 7)
        self.assertEqual(q.lit_mask(REPEATED, 2), 1 << 7 | 1 << 11)
        self.assertEqual(q.lit_mask(REPEATED, 7), 0xFE0)

    def test_equal_ranks_follow_bank_number(self):
        self.assertEqual(q.positions([2] * 7), list(range(7)))
        self.assertEqual(q.lit_mask([5] * 7, 3), 0xE0)

    def test_every_code_shows_its_weight(self):
        for ranks in (RESET, ROTATED, REPEATED, HIGH, [7] * 7, [0] * 7):
            for code in range(256):
                vector = q.slot_vector(ranks, code)
                weight = (vector & 0x1F) + 32 * bin(vector >> 5).count("1")
                self.assertEqual(weight, code)

    def test_reset_rotations_have_different_sums(self):
        sums = [[q.offset_sum(q.reset_ranks(ordering), value) for value in range(8)] for ordering in range(q.ORDERINGS)]
        self.assertEqual(sums, [[0, 0, 1, 3, 6, 10, 15, 21],
                                [0, 6, 6, 7, 9, 12, 16, 21],
                                [0, 5, 11, 11, 12, 14, 17, 21],
                                [0, 4, 9, 15, 15, 16, 18, 21],
                                [0, 3, 7, 12, 18, 18, 19, 21],
                                [0, 2, 5, 9, 14, 20, 20, 21]])

    def test_sum_of_ranks_would_not_tell_rotations_apart(self):
        for value in range(8):
            rank_sums = set()
            for ordering in range(q.ORDERINGS):
                ranks = q.reset_ranks(ordering)
                position = q.positions(ranks)
                rank_sums.add(sum(ranks[j] for j in range(q.EQUAL_BANKS) if position[j] < value))
            self.assertEqual(rank_sums, {value * (value - 1) // 2})

    def test_largest_emission(self):
        for ranks in (RESET, ROTATED, REPEATED, HIGH):
            self.assertEqual(q.emission(ranks, 31), 87)
        self.assertEqual(max(q.emission(ranks, top) for ranks in (RESET, ROTATED, REPEATED, HIGH)
                             for top in range(32)), 87)


class TwoPixelCost(unittest.TestCase):
    tables = [RESET, ROTATED, REPEATED, HIGH]

    def test_emission(self):
        self.assertEqual([q.emission(ranks, 13) for ranks in self.tables], [13, 29, 53, 13])
        self.assertEqual([q.emission(ranks, 25) for ranks in self.tables], [61, 65, 69, 61])

    def test_still_left_neighbor(self):
        costs = q.costs(self.tables, 25, 1, (13, 0), None)
        self.assertEqual(costs, [48, 52, 56, 48])
        self.assertEqual(q.choose(costs), 0)

    def test_moving_left_neighbor(self):
        costs = q.costs(self.tables, 25, 1, (13, 1), None)
        self.assertEqual(costs, [48, 36, 16, 48])
        self.assertEqual(q.choose(costs), 2)

    def test_no_neighbor(self):
        self.assertEqual(q.costs(self.tables, 25, 1, None, None), [0, 0, 0, 0])

    def test_through_the_model(self):
        for motion, chosen, vector in ((0, 0, 0x7E8), (1, 2, 0xDE8)):
            model = q.Quetta()
            program(model, self.tables)
            model.pixel(0x68, motion, True, 0)
            model.pixel(0xC8, 1, False, 1)
            self.assertEqual(vectors(model, 2), [0xE8, vector])
            expected = [0] * q.ORDERINGS
            expected[0] += 1
            expected[chosen] += 1
            self.assertEqual(model.histogram, expected)

    def test_upper_neighbor_and_first_line(self):
        model = q.Quetta()
        program(model, self.tables)
        model.pixel(0x68, 1, True, 0)
        for x in range(1, q.LINE_PIXELS):
            model.pixel(0x00, 1, False, x)
        model.pixel(0xC8, 1, False, q.LINE_PIXELS)
        self.assertEqual(model.histogram[2], 1)
        self.assertEqual(model.cover["upper missing"], q.LINE_PIXELS)
        self.assertEqual(model.cover["left missing"], 2)
        self.assertEqual(model.cover["upper moving"], 1)


class SlotSchedule(unittest.TestCase):
    table = [(2, 200, 1000), (7, 50, 2500), (12, 0, 700)]

    def test_three_slots(self):
        loads, leds, errors, cut = q.schedule(self.table, 0, 10000)
        self.assertEqual([(load["command"], load["start"], load["strobe"]) for load in loads],
                         [(2, 7, 1927), (3202, 3207, 5127), (5124, 5129, 7049)])
        self.assertEqual(leds, [(1927, 2927, 0), (5127, 7049, 1), (7049, 7749, 2)])
        self.assertEqual(errors, [(5124, "STRETCH", 1)])
        self.assertFalse(cut)

    def test_stretched_start_misses_a_held_strobe(self):
        loads = q.schedule(self.table, 0, 10000)[0]
        self.assertEqual(loads[2]["start"] - loads[1]["strobe"], 2)

    def test_floor(self):
        self.assertEqual([q.effective_length(length) for length in (0, 120, 121)], [1922, 1922, 1936])
        table = [(0, 120, 0), (1, 121, 0), (2, 0, 0)]
        loads, leds, errors, cut = q.schedule(table, 0, None)
        self.assertEqual([load["strobe"] for load in loads], [1927, 3849, 5785])
        self.assertEqual(errors, [(1924, "STRETCH", 0)])

    def test_cut_during_last_load(self):
        loads, leds, errors, cut = q.schedule(self.table, 0, 6000)
        self.assertTrue(cut)
        self.assertEqual([load["aborted"] for load in loads], [False, False, True])
        self.assertEqual(leds, [(1927, 2927, 0), (5127, 7627, 1)])
        self.assertEqual(errors, [(5124, "STRETCH", 1), (6000, "CUT", None)])

    def test_completion_on_last_strobe(self):
        loads, leds, errors, cut = q.schedule(self.table, 0, 7049)
        self.assertFalse(cut)
        self.assertEqual(leds[-1], (7049, 7749, 2))

    def test_last_strobe_after_completion(self):
        loads, leds, errors, cut = q.schedule(self.table, 0, 7048)
        self.assertFalse(cut)
        self.assertEqual([load["aborted"] for load in loads], [False, False, False])
        self.assertEqual(leds[-1], (7049, 7749, 2))
        self.assertEqual(errors, [(5124, "STRETCH", 1)])

    def test_strobe_after_completion_is_issued(self):
        loads, leds, errors, cut = q.schedule(self.table, 0, 5126)
        self.assertTrue(cut)
        self.assertEqual([load["aborted"] for load in loads], [False, False, True])
        self.assertEqual(leds, [(1927, 2927, 0), (5127, 7053, 1)])
        self.assertEqual(errors, [(5124, "STRETCH", 1), (5126, "CUT", None)])

    def test_command_in_completion_cycle(self):
        loads, leds, errors, cut = q.schedule(self.table, 0, 5124)
        self.assertTrue(cut)
        self.assertEqual([load["slot"] for load in loads], [0, 1, 2])
        self.assertEqual([load["aborted"] for load in loads], [False, True, True])
        self.assertEqual(leds, [(1927, 2927, 0)])
        self.assertEqual(errors, [(5124, "STRETCH", 1), (5124, "CUT", None)])

    def test_command_after_completion_is_dropped(self):
        loads, leds, errors, cut = q.schedule(self.table, 0, 5123)
        self.assertTrue(cut)
        self.assertEqual([load["slot"] for load in loads], [0, 1])
        self.assertEqual([load["aborted"] for load in loads], [False, True])
        self.assertEqual(leds, [(1927, 2927, 0)])
        self.assertEqual(errors, [(5123, "CUT", None)])

    def test_full_scale_table_fits_its_limit(self):
        lengths = [121, 238, 475, 950, 1900] + [3800] * 7
        ontimes = [1900 * weight for weight in (1, 2, 4, 8, 16)] + [60800] * 7
        table = [(slot, lengths[slot], ontimes[slot]) for slot in range(q.SLOTS)]
        limit = sum(q.effective_length(length) for length in lengths[:11]) + max(ontimes[11], q.LOAD_CYCLES + 1)
        self.assertEqual(limit, 484544)
        for period, last in ((limit, 60800), (limit - 1, 60799)):
            loads, leds, errors, cut = q.schedule(table, 0, period)
            self.assertFalse(cut)
            self.assertEqual(errors, [])
            self.assertEqual(leds[-1][1] - leds[-1][0], last)
            self.assertEqual(sum(off - on for on, off, _ in leds), 484500 - (60800 - last))

    def test_short_last_on_time_needs_one_load(self):
        table = [(slot, 121, 100) for slot in range(q.SLOTS)]
        limit = 11 * 1936 + q.LOAD_CYCLES + 1
        self.assertFalse(q.schedule(table, 0, limit)[3])
        self.assertTrue(q.schedule(table, 0, limit - 1)[3])


class Framing(unittest.TestCase):
    def test_orphan_short_long(self):
        model = q.Quetta()
        model.pixel(1, 0, False, 0)
        model.pixel(1, 0, True, 1)
        model.pixel(1, 0, True, 2)
        flat_field(model, 0x55, 0, time=3, start=False, count=q.FIELD_PIXELS - 1)
        model.pixel(1, 0, False, 70000)
        self.assertEqual([event[1] for event in model.error_events], ["ORPHAN", "SHORT", "LONG"])
        self.assertEqual(len(model.completed), 1)
        self.assertEqual(model.completed[0]["color"], 1)

    def test_receiver_reset(self):
        model = q.Quetta()
        model.write(q.ADDRESS_NEXT_COLOR, 2, 0)
        flat_field(model, 0x80, 0, start=True, count=1000)
        model.write(q.ADDRESS_CONTROL, 1, 1000)
        self.assertEqual(model.next_color, 0)
        model.write(q.ADDRESS_NEXT_COLOR, 2, 1000)
        self.assertEqual(model.read(q.ADDRESS_NEXT_COLOR), 0)
        model.pixel(0x80, 0, True, 1001)
        model.write(q.ADDRESS_CONTROL, 0, 1002)
        flat_field(model, 0x80, 0, time=1003, start=False, count=q.FIELD_PIXELS - 1000)
        self.assertEqual(model.completed, [])
        self.assertEqual({event[1] for event in model.error_events}, {"ORPHAN"})
        flat_field(model, 0x80, 0, time=100000)
        self.assertEqual(model.completed[0]["color"], 0)

    def test_halves_alternate(self):
        model = q.Quetta()
        flat_field(model, 0xFF, 0)
        flat_field(model, 0x00, 0, time=100000)
        self.assertEqual([field["half"] for field in model.completed], [1, 0])
        self.assertEqual(model.memory[0][q.HALF_WORDS], 0xFFFFFFFFFFFFFFFF)
        self.assertEqual(model.memory[0][0], 0)


class Registers(unittest.TestCase):
    def test_commit_and_locked(self):
        model = q.Quetta()
        address = q.ADDRESS_SLOT + 2 * q.SLOTS * 1
        model.write(address, 0x3079, 0)
        model.write(q.ADDRESS_COMMIT, 2, 1)
        model.write(address + 1, 500, 2)
        self.assertEqual(model.read(address + 1), 0)
        self.assertEqual([event[1] for event in model.error_events], ["LOCKED"])
        flat_field(model, 0x10, 0)
        self.assertEqual(model.commit, 2)
        flat_field(model, 0x10, 0, time=100000)
        self.assertEqual(model.commit, 0)
        self.assertEqual(model.completed[1]["table"][0], [3, 0x79, 0])
        self.assertEqual(model.completed[0]["table"][0], [0, q.RESET_LENGTH, 0])

    def test_slot_reset_values(self):
        model = q.Quetta()
        for color in range(q.COLORS):
            for slot in range(q.SLOTS):
                address = q.ADDRESS_SLOT + 2 * q.SLOTS * color + 2 * slot
                self.assertEqual((model.read(address), model.read(address + 1)), (slot << 12 | 121, 0))

    def test_ordering_registers(self):
        model = q.Quetta()
        low, high = encode(REPEATED)
        model.write(0x0A, low, 0)
        model.write(0x0B, high, 0)
        self.assertEqual((model.read(0x0A), model.read(0x0B)), (low, high))
        model.write(0x14, 0x7FFF, 0)
        self.assertEqual(model.read(0x14), 0)
        self.assertEqual(model.read(0x08), encode(RESET)[0])

    def test_next_color_three_ignored(self):
        model = q.Quetta()
        model.write(q.ADDRESS_NEXT_COLOR, 1, 0)
        model.write(q.ADDRESS_NEXT_COLOR, 3, 0)
        self.assertEqual(model.read(q.ADDRESS_NEXT_COLOR), 1)

    def test_error_clear(self):
        model = q.Quetta()
        model.pixel(1, 0, False, 5)
        model.write(q.ADDRESS_ERROR, 0x02, 10)
        model.pixel(1, 0, False, 20)
        model.write(q.ADDRESS_ERROR, 0x02, 20)
        self.assertEqual(model.error_register(), 0x02)
        model.write(q.ADDRESS_ERROR, 0x02, 30)
        self.assertEqual(model.error_register(), 0)


class Stimulus(unittest.TestCase):
    def test_generator(self):
        image = q.Image({"kind": "generator", "seed": 1})
        state = 1
        state = (1664525 * state + 1013904223) % 2 ** 32
        self.assertEqual(state, 1015568748)
        self.assertEqual(image.field(0)[0], (0x3C, 0))
        for _ in range(q.FIELD_PIXELS):
            state = (1664525 * state + 1013904223) % 2 ** 32
        self.assertEqual(image.field(1)[0], (state >> 24, (state >> 22) & (state >> 21) & 1))

    def test_digest(self):
        self.assertEqual(zlib.crc32(b"123456789"), 0xCBF43926)
        self.assertEqual(q.crc_of_words([0x0807060504030201]), zlib.crc32(bytes(range(1, 9))))


if __name__ == "__main__":
    unittest.main()
