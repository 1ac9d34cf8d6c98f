import filecmp
import os
import random
import struct
import subprocess
import sys
import tempfile
import unittest

import ept_model as ept
from ept_model import Operation

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
RUN_NAMES = ("workload", "stalls", "retry", "fill", "config", "memory", "malformed",
             "reset_main", "reset_reg", "reset_both", "crossing")

# accumulator value in units of 2^-15 and its BF16 code, worked out by hand
BF16_CASES = (
    (0, 0x0000),
    (1, 0x3800),
    (-1, 0xB800),
    (3, 0x38C0),
    (1 << 15, 0x3F80),
    (-(1 << 15), 0xBF80),
    (255, 0x3BFF),
    (257, 0x3C00),
    (259, 0x3C02),
    (-259, 0xBC02),
    (511, 0x3C80),
    (513, 0x3C80),
    (514, 0x3C80),
    (515, 0x3C81),
    (518, 0x3C82),
    (1 << 39, 0x4B80),
    (-(1 << 39), 0xCB80),
    (255 << 33, 0x4C7F),
    ((1 << 41) - 1, 0x4C80),
    (-(1 << 41), 0xCC80),
)


def float_bf16(acc):
    value = acc / 32768.0
    if value == 0:
        return 0
    bits = struct.unpack("<Q", struct.pack("<d", value))[0]
    sign = bits >> 63
    exponent = bits >> 52 & 0x7FF
    fraction = bits & ((1 << 52) - 1)
    kept = fraction >> 45
    rest = fraction & ((1 << 45) - 1)
    if rest > 1 << 44 or (rest == 1 << 44 and kept & 1):
        kept += 1
    if kept == 0x80:
        kept = 0
        exponent += 1
    return sign << 15 | (exponent - 1023 + 127) << 7 | kept


def truncated_bf16(acc):
    if acc == 0:
        return 0
    magnitude = abs(acc)
    length = magnitude.bit_length()
    mantissa = magnitude >> (length - 8) if length > 8 else magnitude << (8 - length)
    return (0x8000 if acc < 0 else 0) | (length + 111) << 7 | (mantissa & 0x7F)


def slot(table, tier, index, last=False):
    return ept.lookup_slot(table, tier, index, last)


def beat(*slots):
    return Operation(ept.BEAT, data=ept.beat_data(slots))


def write(address, value):
    return Operation(ept.REGW, address, 0, value)


def settle():
    return Operation(ept.IDLE, ept.RESET_WINDOW_CYCLES)


def hot_setup(image, table=1, base=10, scale=0, first_slot=12):
    image.update(zip(range(0x100, 0x104), ept.pack_elements([k - 32 for k in range(64)])))
    return [write(ept.tier_base_address(table, ept.HOT), base),
            write(ept.tier_attr_address(table, ept.HOT), ept.tier_attr(True, 0, scale)),
            write(ept.REG_LOAD_ADDR, 0x100),
            write(ept.REG_LOAD_SLOT, first_slot),
            write(ept.REG_LOAD_COUNT, 1)]


def hot_values(scale):
    return [ept.to_bf16((k - 32) << (scale + 15)) for k in range(64)]


class Bf16Tests(unittest.TestCase):
    def test_hand_cases(self):
        for acc, code in BF16_CASES:
            self.assertEqual(ept.to_bf16(acc), code, "acc %d" % acc)

    def test_zero_is_positive(self):
        self.assertEqual(ept.to_bf16(0), 0x0000)
        self.assertEqual(ept.to_bf16(-0), 0x0000)

    def test_agrees_with_double_rounding_reference(self):
        rng = random.Random(7)
        for _ in range(20000):
            length = rng.randint(1, 41)
            acc = rng.getrandbits(length) * rng.choice([1, -1])
            self.assertEqual(ept.to_bf16(acc), float_bf16(acc), "acc %d" % acc)
        for shift in range(0, 34):
            for low in (0x7F, 0x80, 0x81, 0x17F, 0x180, 0x181):
                acc = (0x100 << shift) | (low << shift >> 1)
                self.assertEqual(ept.to_bf16(acc), float_bf16(acc))
                self.assertEqual(ept.to_bf16(-acc), float_bf16(-acc))

    def test_truncation_is_caught(self):
        misses = [acc for acc, code in BF16_CASES if truncated_bf16(acc) != code]
        self.assertTrue(misses)


class ArithmeticTests(unittest.TestCase):
    def test_row_layout(self):
        words = [int.from_bytes(bytes(range(16)), "little"), 0x80]
        self.assertEqual(ept.row_elements(words, 17), list(range(16)) + [-128])
        self.assertEqual(ept.pack_elements(list(range(16)) + [-128]), words)

    def test_hot_contribution(self):
        cases = ((3, -8, 0x3C40), (-128, 7, 0xC680), (127, 7, 0x467E), (1, 0, 0x3F80), (-1, -8, 0xBB80))
        for x, scale, code in cases:
            self.assertEqual(ept.to_bf16(ept.hot_contribution([x], scale)[0]), code)

    def test_projection(self):
        weights = [list(range(64)), [1] * 64] + [[77] * 64] * 14
        sums = ept.projection([2, -3] + [0] * 14, weights)
        self.assertEqual(sums[:3], [-3, -1, 1])
        values = [ept.to_bf16(v) for v in ept.narrow_contribution(sums, 7)]
        self.assertEqual([values[0], values[1], values[2], values[63]], [0xC040, 0xBF80, 0x3F80, 0x42F6])
        self.assertEqual(ept.to_bf16(ept.narrow_contribution(sums, -8)[63]), 0x3B76)

    def test_largest_narrow_sum(self):
        sums = ept.projection([-128] * 32, [[-128] * 64] * 32)
        self.assertEqual(sums[0], 1 << 19)
        contribution = ept.narrow_contribution(sums, 7)
        self.assertEqual(ept.to_bf16(contribution[0]), 0x4900)
        self.assertEqual(ept.to_bf16(32 * contribution[0]), 0x4B80)

    def test_matrix_rows(self):
        self.assertEqual(ept.matrix_first_row(2, ept.NARROW_32), 96)
        self.assertEqual(ept.matrix_first_row(2, ept.NARROW_16), 128)
        self.assertEqual(ept.matrix_first_row(4, ept.NARROW_16) + 15, ept.WEIGHT_ROWS - 1)

    def test_accumulator_range(self):
        ept.check_accumulator([(1 << 41) - 1, -(1 << 41)])
        with self.assertRaises(ept.ModelError):
            ept.check_accumulator([1 << 41])
        with self.assertRaises(ept.ModelError):
            ept.check_accumulator([-(1 << 41) - 1])

    def test_output_beats(self):
        beats = ept.output_beats(list(range(64)))
        self.assertEqual(beats[1] & 0xFFFF, 16)
        self.assertEqual(beats[3] >> 240, 63)
        self.assertEqual(beats[2], sum((32 + j) << (16 * j) for j in range(16)))


class RequestTests(unittest.TestCase):
    def tile(self):
        image = {}
        tile = ept.Tile(image)
        for operation in hot_setup(image):
            tile.write_register(operation.arg, operation.data)
        return tile

    def test_valid_prefix(self):
        tile = self.tile()
        tile.accept_beat(ept.beat_data([slot(1, 0, 2, True), 0, slot(1, 0, 2, True), slot(1, 0, 2, True)]))
        self.assertEqual(len(tile.bags), 1)
        self.assertEqual(tile.bags[0].values, hot_values(0))

    def test_bag_spans_beats(self):
        tile = self.tile()
        tile.accept_beat(ept.beat_data([slot(1, 0, 2)] * 4))
        tile.accept_beat(ept.beat_data([slot(1, 0, 2, True)]))
        self.assertEqual(len(tile.bags), 1)
        self.assertEqual(tile.bags[0].values, [ept.to_bf16(5 * ((k - 32) << 15)) for k in range(64)])

    def test_beat_without_valid_slot(self):
        tile = self.tile()
        tile.accept_beat(0)
        tile.accept_beat(ept.beat_data([0x7FFFFFFF, slot(1, 3, 0, True), slot(1, 0, 2, True)]))
        self.assertEqual((tile.bags, tile.bag_length, tile.status), ([], 0, 0))

    def test_longest_bag(self):
        tile = self.tile()
        for length in (32, 40):
            for n in range(length):
                tile.accept_slot(slot(1, 0, 2, n == length - 1))
        self.assertEqual(tile.bags[0].values, tile.bags[1].values)
        self.assertEqual(tile.bags[0].values[33], ept.to_bf16(32 << 15))
        self.assertEqual(tile.status, ept.STATUS_LENGTH)

    def test_malformed_entries(self):
        tile = self.tile()
        tile.write_register(ept.tier_attr_address(2, ept.NARROW_32), ept.tier_attr(True, 5, 0))
        tile.write_register(ept.tier_attr_address(2, ept.NARROW_16), ept.tier_attr(True, 7, 0))
        tile.write_register(ept.tier_attr_address(3, ept.NARROW_16), ept.tier_attr(False, 0, 0))
        tile.write_register(ept.tier_attr_address(4, ept.HOT), ept.tier_attr(True, 0, 0))
        tile.write_register(ept.tier_base_address(4, ept.HOT), 1000)
        cases = (((1, 3, 2), ept.STATUS_TIER), ((3, 2, 0), ept.STATUS_TIER), ((5, 0, 0), ept.STATUS_TIER),
                 ((2, 1, 0), ept.STATUS_MATRIX), ((2, 2, 0), ept.STATUS_MATRIX),
                 ((1, 0, 886), ept.STATUS_HOT), ((1, 0, 1024), ept.STATUS_HOT), ((4, 0, 30), ept.STATUS_HOT))
        for (table, tier, index), error in cases:
            self.assertEqual(tile.decode(table, tier, index, 0).error, error)
        self.assertEqual(tile.decode(1, 0, 885, 0).slot, 895)
        self.assertEqual(tile.decode(1, 0, 2, 32).error, ept.STATUS_LENGTH)

    def test_malformed_lookup_contributes_zero(self):
        tile = self.tile()
        tile.accept_beat(ept.beat_data([slot(1, 0, 2), slot(1, 3, 2), slot(6, 0, 0), slot(1, 0, 886, True)]))
        self.assertEqual(tile.bags[0].values, hot_values(0))
        self.assertEqual(tile.status, ept.STATUS_TIER | ept.STATUS_HOT)

    def test_narrow_address_wraps(self):
        tile = self.tile()
        tile.write_register(ept.tier_base_address(2, ept.NARROW_32), 0xFFFFFFF0)
        tile.write_register(ept.tier_attr_address(2, ept.NARROW_32), ept.tier_attr(True, 1, -8))
        lookup = tile.decode(2, ept.NARROW_32, 0x10, 0)
        self.assertEqual((lookup.address, lookup.first_row, lookup.scale), (0x10, 48, -8))

    def test_narrow_lookup(self):
        image = {}
        tile = ept.Tile(image)
        image[0x2005] = ept.pack_elements([2, -3] + [0] * 14)[0]
        tile.write_register(ept.tier_base_address(0, ept.NARROW_16), 0x2000)
        tile.write_register(ept.tier_attr_address(0, ept.NARROW_16), ept.tier_attr(True, 1, 7))
        for word in range(16):
            tile.write_register(ept.matrix_address(80, word), int.from_bytes(bytes(range(4 * word, 4 * word + 4)), "little"))
            tile.write_register(ept.matrix_address(81, word), 0x01010101)
            for row in range(82, 96):
                tile.write_register(ept.matrix_address(row, word), 0x4D4D4D4D)
        tile.accept_slot(slot(0, ept.NARROW_16, 5, True))
        self.assertEqual(tile.bags[0].values[63], 0x42F6)

    def test_unloaded_weights_are_refused(self):
        image = {0x10: ept.pack_elements([1] + [0] * 15)[0]}
        tile = ept.Tile(image)
        tile.write_register(ept.tier_base_address(0, ept.NARROW_16), 0x10)
        tile.write_register(ept.tier_attr_address(0, ept.NARROW_16), ept.tier_attr(True, 0, 0))
        with self.assertRaises(ept.ModelError):
            tile.accept_slot(slot(0, ept.NARROW_16, 0, True))

        # one word missing in a row that meets a zero element is refused as well
        for row in range(32, 48):
            for word in range(16):
                if (row, word) != (45, 9):
                    tile.write_register(ept.matrix_address(row, word), 0x01010101)
        tile.bag_length = 0
        with self.assertRaises(ept.ModelError):
            tile.accept_slot(slot(0, ept.NARROW_16, 0, True))
        tile.write_register(ept.matrix_address(45, 9), 0)
        tile.accept_slot(slot(0, ept.NARROW_16, 0, True))
        self.assertEqual(tile.bags[0].values[0], ept.to_bf16(1 << 8))


class RegisterTests(unittest.TestCase):
    def test_reset_values(self):
        tile = ept.Tile()
        expected = {ept.REG_ID: 0x45505401, ept.REG_STATUS: 0, ept.REG_HOT_SLOTS: 896, ept.REG_LOAD_ADDR: 0,
                    ept.REG_LOAD_SLOT: 0, ept.REG_LOAD_COUNT: 0, ept.tier_attr_address(15, 2): 0}
        for address, value in expected.items():
            self.assertEqual(tile.read_register(address), value)

    def test_status_write_one_to_clear(self):
        tile = ept.Tile()
        tile.status = 0xB
        for mask, value in ((0x2, 0x9), (0x0, 0x9), (0x4, 0x9), (0xF, 0x0)):
            tile.write_register(ept.REG_STATUS, mask)
            self.assertEqual(tile.read_register(ept.REG_STATUS), value)

    def test_hot_slots_clamp(self):
        tile = ept.Tile()
        for value, used in ((0, 768), (700, 768), (771, 768), (901, 900), (992, 992), (1000, 992), (0xFFFFFFFF, 992)):
            tile.write_register(ept.REG_HOT_SLOTS, value)
            self.assertEqual(tile.read_register(ept.REG_HOT_SLOTS), used)

    def test_load_skips_rows_from_hot_slots(self):
        image = {address: address for address in range(0x100, 0x110)}
        tile = ept.Tile(image)
        tile.write_register(ept.REG_LOAD_ADDR, 0x100)
        tile.write_register(ept.REG_LOAD_SLOT, 894)
        tile.write_register(ept.REG_LOAD_COUNT, 4)
        self.assertEqual(tile.rows[894][0], 0)
        self.assertEqual(tile.rows[895][16], 5)
        self.assertEqual(tile.rows[896:898], [None, None])
        tile.write_register(ept.REG_LOAD_COUNT, 0)
        self.assertEqual(tile.read_register(ept.REG_LOAD_COUNT), 0)

    def test_unmapped_and_reserved(self):
        tile = ept.Tile()
        for address in (0x0006, 0x00FF, 0x0106, 0x017F, 0x0180, 0x1000, 0x1EFF, 0x1F00, 0xFFFF):
            tile.write_register(address, 0x5A5A5A5A)
            self.assertEqual(tile.read_register(address), 0)
        tile.write_register(ept.REG_ID, 0)
        self.assertEqual(tile.read_register(ept.REG_ID), ept.ID_VALUE)
        self.assertFalse(tile.quiesces(0x0106))
        self.assertFalse(tile.quiesces(0x1F00))
        self.assertTrue(tile.quiesces(0x0105))

    def test_field_widths(self):
        tile = ept.Tile()
        cases = ((ept.tier_base_address(2, 0), 0x3FF), (ept.tier_base_address(2, 1), 0xFFFFFFFF),
                 (ept.tier_attr_address(2, 2), 0x8000070F), (ept.REG_LOAD_SLOT, 0x3FF), (ept.REG_LOAD_ADDR, 0xFFFFFFFF))
        for address, value in cases:
            tile.write_register(address, 0xFFFFFFFF)
            self.assertEqual(tile.read_register(address), value)

    def test_matrix_word(self):
        tile = ept.Tile()
        tile.write_register(ept.matrix_address(5, 3), 0x807F01FF)
        tile.write_register(ept.matrix_address(5, 4), 0x01020304)
        self.assertEqual(tile.weights[5][11:17], [None, -1, 1, 127, -128, 4])
        tile.write_register(ept.matrix_address(5, 3), 0x00000002)
        self.assertEqual(tile.weights[5][12:17], [2, 0, 0, 0, 4])


class OperationTests(unittest.TestCase):
    def run_with_hot_table(self, operations):
        image = {}
        return ept.run_operations([settle()] + hot_setup(image) + operations + [Operation(ept.END)], image)

    def test_write_inside_bag_waits_for_its_end(self):
        change = write(ept.tier_attr_address(1, ept.HOT), ept.tier_attr(True, 0, 2))
        bags = self.run_with_hot_table([beat(*[slot(1, 0, 2)] * 4), change,
                                        beat(slot(1, 0, 2), slot(1, 0, 2, True), slot(1, 0, 2, True))]).bags
        self.assertEqual(bags[0].values, [ept.to_bf16(6 * ((k - 32) << 15)) for k in range(64)])
        self.assertEqual(bags[1].values, hot_values(2))

    def test_write_after_a_bag_end_applies_at_once(self):
        change = write(ept.tier_attr_address(1, ept.HOT), ept.tier_attr(True, 0, -3))
        bags = self.run_with_hot_table([beat(slot(1, 0, 2, True), slot(1, 0, 2, True)), change,
                                        beat(slot(1, 0, 2, True))]).bags
        self.assertEqual([bag.values for bag in bags], [hot_values(0), hot_values(0), hot_values(-3)])

    def test_write_after_a_bag_start_waits(self):
        change = write(ept.tier_attr_address(1, ept.HOT), ept.tier_attr(True, 0, 5))
        bags = self.run_with_hot_table([beat(slot(1, 0, 2, True), slot(1, 0, 2)), change,
                                        beat(slot(1, 0, 2, True), slot(1, 0, 2, True))]).bags
        self.assertEqual(bags[1].values, [ept.to_bf16(2 * ((k - 32) << 15)) for k in range(64)])
        self.assertEqual(bags[2].values, hot_values(5))

    def test_register_access_behind_a_waiting_write(self):
        change = write(ept.tier_attr_address(1, ept.HOT), 0)
        for blocked in (write(ept.REG_LOAD_ADDR, 1), Operation(ept.REGR), Operation(ept.DRAIN), Operation(ept.RESET, 16, 0, 1)):
            with self.assertRaises(ept.ModelError):
                self.run_with_hot_table([beat(slot(1, 0, 2)), change, blocked, beat(slot(1, 0, 2, True))])
        with self.assertRaises(ept.ModelError):
            self.run_with_hot_table([beat(slot(1, 0, 2))])

    def test_status_read_needs_drain(self):
        read = Operation(ept.REGR, ept.REG_STATUS)
        with self.assertRaises(ept.ModelError):
            self.run_with_hot_table([beat(slot(1, 3, 0, True)), read])
        result = self.run_with_hot_table([beat(slot(1, 3, 0, True)), Operation(ept.DRAIN), read])
        self.assertEqual(list(result.reads.values()), [ept.STATUS_TIER])

    def test_main_reset(self):
        operations = [beat(slot(1, 0, 2, True)), write(ept.REG_HOT_SLOTS, 992), Operation(ept.RESET, 16, 3, 1)]
        operations += [Operation(ept.REGR_EITHER, ept.REG_HOT_SLOTS)]
        operations += [Operation(ept.REGR, address) for address in
                       (ept.REG_HOT_SLOTS, ept.tier_attr_address(1, 0), ept.REG_LOAD_ADDR, ept.REG_LOAD_SLOT)]
        operations += [beat(slot(1, 0, 2, True)), Operation(ept.DRAIN), Operation(ept.REGR, ept.REG_STATUS)]
        operations += hot_setup({})[:2] + [beat(slot(1, 0, 2, True))]
        result = self.run_with_hot_table(operations)
        self.assertEqual(list(result.reads.values()), [896, 896, 0, 0, 0, ept.STATUS_TIER])
        self.assertEqual([bag.segment for bag in result.bags], [0, 1, 1])
        self.assertEqual(result.bags[1].values, [0] * 64)
        self.assertEqual(result.bags[2].values, hot_values(0))

    def test_register_reset_during_write(self):
        interrupted = Operation(ept.REGW_RESET, ept.REG_LOAD_ADDR, 9, 16 << 48 | 1 << 33 | 0x1234)
        either = Operation(ept.REGR_EITHER, ept.REG_LOAD_ADDR)
        result = self.run_with_hot_table([interrupted, either])
        self.assertEqual(list(result.reads.values()), [0x1234 | 0x100 << 32])
        with self.assertRaises(ept.ModelError):
            self.run_with_hot_table([interrupted, Operation(ept.REGR, ept.REG_LOAD_ADDR)])
        with self.assertRaises(ept.ModelError):
            self.run_with_hot_table([interrupted, write(ept.REG_LOAD_COUNT, 1)])
        result = self.run_with_hot_table([interrupted, write(ept.REG_LOAD_ADDR, 7), Operation(ept.REGR, ept.REG_LOAD_ADDR)])
        self.assertEqual(list(result.reads.values()), [7])

    def test_main_reset_during_write(self):
        address = ept.tier_attr_address(1, ept.HOT)
        interrupted = Operation(ept.REGW_RESET, address, 30, 16 << 48 | 1 << 32 | ept.tier_attr(True, 0, 1))
        result = self.run_with_hot_table([beat(slot(1, 0, 2, True)), interrupted, Operation(ept.REGR_EITHER, address)])
        self.assertEqual(list(result.reads.values()), [0])
        self.assertEqual([bag.segment for bag in result.bags], [0])
        result = self.run_with_hot_table([interrupted, beat(slot(1, 0, 2, True)), Operation(ept.DRAIN), settle(),
                                          Operation(ept.REGR, ept.REG_STATUS)])
        self.assertEqual([(bag.segment, bag.values) for bag in result.bags], [(1, [0] * 64)])
        self.assertEqual(list(result.reads.values()), [ept.STATUS_TIER])

    def test_reset_window(self):
        main = Operation(ept.RESET, 16, 0, 1)
        either = Operation(ept.REGR_EITHER, ept.REG_HOT_SLOTS)
        hot_slots = Operation(ept.REGR, ept.REG_HOT_SLOTS)
        result = self.run_with_hot_table([main, either, hot_slots, Operation(ept.REGR_EITHER, ept.REG_ID)])
        self.assertEqual(list(result.reads.values()), [896, 896, ept.ID_VALUE | ept.ID_VALUE << 32])
        result = self.run_with_hot_table([main, Operation(ept.REGR, ept.REG_ID), either])
        self.assertEqual(list(result.reads.values()), [ept.ID_VALUE, 896 | 896 << 32])
        result = self.run_with_hot_table([main, beat(slot(1, 0, 2, True)), settle(), hot_slots])
        self.assertEqual(list(result.reads.values()), [896])
        result = self.run_with_hot_table([Operation(ept.RESET, 16, 0, 2), hot_slots])
        self.assertEqual(list(result.reads.values()), [896])

        # a read of another value or a write too soon after a main reset is refused
        interrupted = Operation(ept.REGW_RESET, ept.REG_LOAD_ADDR, 9, 16 << 48 | 1 << 32 | 0x1234)
        for operations in ([main, hot_slots], [main, Operation(ept.IDLE, ept.RESET_WINDOW_CYCLES - 1), hot_slots],
                           [main, beat(slot(1, 0, 2, True)), Operation(ept.DRAIN), hot_slots],
                           [main, write(ept.REG_LOAD_ADDR, 1)], [main, interrupted], [interrupted, hot_slots]):
            with self.assertRaises(ept.ModelError):
                self.run_with_hot_table(operations)
        with self.assertRaises(ept.ModelError):
            ept.run_operations(hot_setup({}) + [Operation(ept.END)], {})

    def test_read_check(self):
        image = {}
        operations = [settle()] + hot_setup(image) + [Operation(ept.REGR, ept.REG_LOAD_SLOT, 0, 12), Operation(ept.END)]
        ept.run_operations(operations, image, check_reads=True)
        operations[-2].data = 13
        with self.assertRaises(ept.ModelError):
            ept.run_operations(operations, image, check_reads=True)

    def test_operation_encoding(self):
        operation = Operation(ept.REGW_RESET, 0x0003, 0x00002A, 16 << 48 | 1 << 33 | 0x12345678)
        line = operation.encode()
        self.assertEqual(len(line), 48)
        self.assertEqual(line[:16], "0700002a00000003")
        self.assertEqual(Operation.decode(line), operation)


class CaseTests(unittest.TestCase):
    def test_cases_agree_with_the_model(self):
        for name in RUN_NAMES:
            with self.subTest(run=name):
                ept.check_case(os.path.join(CASES, name))

    def test_generator_is_reproducible(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, os.path.join(CASES, "generate.py"), folder],
                           check=True, stdout=subprocess.DEVNULL)
            for name in RUN_NAMES:
                for file in ("ops.hex", "bags.hex", "mem.hex"):
                    with self.subTest(file=os.path.join(name, file)):
                        self.assertTrue(filecmp.cmp(os.path.join(folder, name, file),
                                                    os.path.join(CASES, name, file), shallow=False))


if __name__ == "__main__":
    unittest.main()
