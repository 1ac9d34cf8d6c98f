#!/usr/bin/env python3
import os
import random
import sys

CASES = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(CASES))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ept_model as ept

HOT = ept.HOT
NARROW_32 = ept.NARROW_32
NARROW_16 = ept.NARROW_16
IMAGE_WORDS = 1 << 16


def random_int8(rng):
    pick = rng.random()
    if pick < 0.05:
        return -128
    if pick < 0.08:
        return 127
    if pick < 0.11:
        return 0
    return rng.randint(-128, 127)


class Run:
    def __init__(self, name, seed, output):
        self.name = name
        self.folder = os.path.join(output, name)
        self.random = random.Random(seed)
        self.operations = []
        self.reads = []
        self.image = {}
        self.hot_slots = ept.HOT_SLOTS_RESET
        self.hot_base = {}
        self.loaded = set()
        self.narrow = {}
        self.narrow_tables = {}
        self.entries = {}
        self.weight_rows = set()
        self.window = True

    # operations

    def add(self, code, arg=0, arg2=0, data=0):
        self.operations.append(ept.Operation(code, arg, arg2, data))

    # an access right after a main reset may be answered as in reset, so it waits unless it reads either value
    def settle(self):
        if self.window:
            self.add(ept.IDLE, ept.RESET_WINDOW_CYCLES)
        self.window = False

    def write(self, address, value):
        self.settle()
        self.add(ept.REGW, address, 0, value & ept.MASK32)

    def read(self, address):
        self.settle()
        self.reads.append(len(self.operations))
        self.add(ept.REGR, address)

    def read_either(self, address):
        self.window = False
        self.reads.append(len(self.operations))
        self.add(ept.REGR_EITHER, address)

    def drain(self):
        self.add(ept.DRAIN)

    def reset(self, main, register, delay=0, length=16):
        self.add(ept.RESET, length, delay, int(register) << 1 | int(main))
        if main:
            self.forget()
            self.window = True

    # after a register reset the initiator's address input carries the other address, if one is given
    def write_with_reset(self, address, value, main, register, delay, length=16, other=0):
        data = length << 48 | int(register) << 33 | int(main) << 32 | (value & ept.MASK32)
        self.settle()
        self.add(ept.REGW_RESET, other << 16 | address, delay, data)
        if main:
            self.forget()
            self.window = True

    # a main reset clears the tier maps and the vectors reload every SRAM that they use again
    def forget(self):
        self.hot_slots = ept.HOT_SLOTS_RESET
        self.hot_base = {}
        self.loaded = set()
        self.narrow = {}
        self.weight_rows = set()

    def read_status(self, clear=True):
        self.drain()
        self.read(ept.REG_STATUS)
        if clear:
            self.write(ept.REG_STATUS, 0xF)
            self.read(ept.REG_STATUS)

    # configuration

    def store(self, address, words):
        for w, word in enumerate(words):
            assert 0 <= address + w < IMAGE_WORDS
            assert self.image.get(address + w, word) == word
            self.image[address + w] = word

    def scales(self, count):
        values = [-8, 7] + [self.random.randint(-7, 6) for _ in range(count - 2)]
        self.random.shuffle(values)
        return values

    def random_row(self, count=ept.ROW_ELEMENTS):
        return [random_int8(self.random) for _ in range(count)]

    def set_hot_slots(self, value):
        self.write(ept.REG_HOT_SLOTS, value)
        self.hot_slots = ept.clamp_hot_slots(value)

    def entry(self, table, tier, base, attr):
        self.write(ept.tier_base_address(table, tier), base)
        self.write(ept.tier_attr_address(table, tier), attr)
        self.entries[(table, tier)] = (base, attr)

    def hot_table(self, table, base, scale):
        self.entry(table, HOT, base, ept.tier_attr(True, 0, scale))
        self.hot_base[table] = base

    # every row of a matrix is written, so that a four-state simulation sees no unknown weight
    def load_weights(self, matrix, tier):
        first = ept.matrix_first_row(matrix, tier)
        for row in range(first, first + ept.NARROW_ELEMENTS[tier]):
            if row in self.weight_rows:
                continue
            for word in range(16):
                value = 0
                for b in range(4):
                    value |= (random_int8(self.random) & 0xFF) << (8 * b)
                self.write(ept.matrix_address(row, word), value)
            self.weight_rows.add(row)

    def narrow_table(self, table, tier, matrix, scale, base, indices, zero_rows=0):
        self.load_weights(matrix, tier)
        self.entry(table, tier, base, ept.tier_attr(True, matrix, scale))
        elements = ept.NARROW_ELEMENTS[tier]
        beats = ept.NARROW_BEATS[tier]
        for n, index in enumerate(indices):
            row = self.random_row(elements) if n >= zero_rows else [0] * elements
            self.store((base + index * beats) & ept.MASK32, ept.pack_elements(row))
        self.narrow[(table, tier)] = list(indices)
        self.narrow_tables[(table, tier)] = (matrix, list(indices))

    def restore(self, table, tier):
        base, attr = self.entries[(table, tier)]
        if tier == HOT:
            self.hot_base[table] = base
        else:
            matrix, indices = self.narrow_tables[(table, tier)]
            self.load_weights(matrix, tier)
            self.narrow[(table, tier)] = indices
        self.entry(table, tier, base, attr)

    def hot_load(self, address, first_slot, count, rows=None, registers=True):
        rows = rows or [self.random_row() for _ in range(count)]
        for j, row in enumerate(rows):
            self.store(address + 4 * j, ept.pack_elements(row))
        if registers:
            self.write(ept.REG_LOAD_ADDR, address)
            self.write(ept.REG_LOAD_SLOT, first_slot)
        self.write(ept.REG_LOAD_COUNT, count)
        for j in range(count):
            if first_slot + j < self.hot_slots:
                self.loaded.add(first_slot + j)

    # traffic

    def hot(self, table, slot=None, multiple=1):
        base = self.hot_base[table]
        if slot is None:
            usable = [s for s in sorted(self.loaded) if base <= s < self.hot_slots and s % multiple == 0]
            slot = self.random.choice(usable)
        return (table, HOT, slot - base)

    def narrow_lookup(self, table, tier, index=None):
        if index is None:
            index = self.random.choice(self.narrow[(table, tier)])
        return (table, tier, index)

    def any_hot(self):
        return self.hot(self.random.choice(sorted(self.hot_base)))

    def any_narrow(self):
        return self.narrow_lookup(*self.random.choice(sorted(self.narrow)))

    def mixed_bags(self, count, longest=6, narrow=0.3):
        bags = []
        for _ in range(count):
            length = min(self.random.choice([1, 1, 2, 2, 2, 3, 3, 4, 5, 6, 8]), longest)
            bag = []
            for _ in range(length):
                bag.append(self.any_narrow() if self.narrow and self.random.random() < narrow else self.any_hot())
            bags.append(bag)
        return bags

    def slot_words(self, bags):
        words = []
        for bag in bags:
            for n, (table, tier, index) in enumerate(bag):
                words.append(ept.lookup_slot(table, tier, index, n == len(bag) - 1))
        return words

    def beat(self, words):
        slots = list(words) + [self.random.getrandbits(31) for _ in range(4 - len(words))]
        self.add(ept.BEAT, data=ept.beat_data(slots))

    def send(self, bags, cut=0.0):
        if any(tier != HOT for bag in bags for (_, tier, _) in bag):
            self.loaded = {s for s in self.loaded if s < self.hot_slots}
        words = self.slot_words(bags)
        while words:
            take = 4
            if cut and self.random.random() < cut:
                take = self.random.randint(1, 3)
            self.beat(words[:take])
            words = words[take:]

    # files

    def finish(self):
        self.add(ept.END)
        expected = ept.run_operations(self.operations, self.image)
        for number in self.reads:
            self.operations[number].data = expected.reads[number]
        os.makedirs(self.folder, exist_ok=True)
        ept.write_lines(os.path.join(self.folder, "ops.hex"), [op.encode() for op in self.operations])
        ept.write_lines(os.path.join(self.folder, "bags.hex"), ept.format_bag_lines(expected.bags))
        ept.write_lines(os.path.join(self.folder, "mem.hex"), ept.format_image_lines(self.image))
        ept.check_case(self.folder)
        writes = sum(op.code in (ept.REGW, ept.REGW_RESET) for op in self.operations)
        print("%-11s %4d bags %5d operations %5d register writes" % (self.name, len(expected.bags), len(self.operations), writes))


def workload(output):
    run = Run("workload", 101, output)
    scales = run.scales(5)
    for table in range(4):
        run.hot_table(table, 16 * table, scales[table])
    run.narrow_table(8, NARROW_16, 0, scales[4], 0x4000, range(64))
    run.hot_load(0x0000, 0, 64)

    # three quarters two hot rows, a quarter one hot and one 16-element row
    kinds = [True] * 150 + [False] * 450
    run.random.shuffle(kinds)
    bags = []
    for narrow in kinds:
        bag = [run.any_hot(), run.narrow_lookup(8, NARROW_16) if narrow else run.any_hot()]
        run.random.shuffle(bag)
        bags.append(bag)
    run.send(bags)
    run.drain()

    # bags of eight narrow rows of one width, enough to keep the projection engine of every lane busy
    run.narrow_table(9, NARROW_32, 1, run.random.randint(-8, 7), 0x5000, range(64))
    for table, tier in ((8, NARROW_16), (9, NARROW_32)):
        run.send([[run.narrow_lookup(table, tier) for _ in range(8)] for _ in range(64)])
        run.drain()

    # pairs of bags of two and of ten hot rows. A lane's bag of two ends as the bag before it starts
    # to drain, so the next bag needs that bank at once, and six rows a bag keep the bag output below
    # its rate
    bags = []
    for _ in range(64):
        bags.append([run.any_hot() for _ in range(2)])
        bags.append([run.any_hot() for _ in range(10)])
    run.send(bags)
    run.drain()
    run.finish()


def stalls(output):
    run = Run("stalls", 102, output)
    scales = run.scales(5)
    run.hot_table(0, 0, scales[0])
    run.hot_table(1, 8, scales[1])
    run.hot_table(2, 20, scales[2])
    run.narrow_table(4, NARROW_16, 1, scales[3], 0x4000, range(64))
    run.narrow_table(5, NARROW_16, 1, scales[4], 0x5000, range(32))
    run.hot_load(0x0000, 0, 48)
    run.send(run.mixed_bags(200, narrow=0.3), cut=0.2)
    run.finish()


def retry(output):
    run = Run("retry", 103, output)
    scales = run.scales(3)
    run.set_hot_slots(992)
    run.hot_table(0, 0, scales[0])
    run.hot_table(1, 896, scales[1])
    run.narrow_table(6, NARROW_32, 4, scales[2], 0x4000, range(64))
    run.hot_load(0x0000, 0, 64)
    run.hot_load(0x0100, 960, 32)

    def hot_bag():
        return [[run.hot(run.random.choice([0, 1]), multiple=4) for _ in range(32)]]

    def narrow_bag():
        return [[run.narrow_lookup(6, NARROW_32) for _ in range(32)]]

    # a bag goes to the lane with the fewest lookups outstanding, so bags of narrow rows stay on two
    # lanes and keep the staging pool full, while bags of hot rows go to the other two. Hot rows at
    # slots 4m lie in bank 0 of every group, which the stager fills last
    for _ in range(2):
        run.send(narrow_bag())
    for _ in range(24):
        for _ in range(4):
            run.send(hot_bag())
        run.send(narrow_bag())

    # a write while the front end holds beats behind the full staging pool
    run.write(ept.tier_attr_address(0, HOT), ept.tier_attr(True, 0, scales[1]))
    run.send(hot_bag())
    run.drain()

    # three narrow lanes and one hot lane, so that reads of staged words are retried as well
    for _ in range(3):
        run.send(narrow_bag())
    for _ in range(24):
        run.send(hot_bag())
        run.send(narrow_bag())
    run.finish()


def fill(output):
    run = Run("fill", 104, output)
    scales = run.scales(5)
    for table in range(4):
        run.hot_table(table, 4 * table, scales[table])
    run.narrow_table(9, NARROW_16, 2, scales[4], 0x4000, range(32))
    run.hot_load(0x0000, 0, 32)

    # the reorder buffer fills once in each part. Two-lookup bags at the start of a part move the
    # number of free slots that the admission limit meets while one beat waits and one is parsed
    for shift in range(4):
        bags = [[run.any_narrow() if run.random.random() < 0.1 else run.any_hot()] for _ in range(140)]
        for bag in bags[:shift]:
            bag.append(run.any_hot())
        run.send(bags)
        run.drain()
    run.finish()


def config(output):
    run = Run("config", 105, output)
    scales = run.scales(6)
    run.hot_table(0, 0, scales[0])
    run.hot_table(1, 32, scales[1])
    run.narrow_table(4, NARROW_16, 3, scales[2], 0x4000, range(32))
    run.narrow_table(5, NARROW_32, 3, scales[3], 0x5000, range(32))
    run.hot_load(0x0000, 0, 64)

    # register map
    for address in (ept.REG_ID, ept.REG_HOT_SLOTS, ept.REG_LOAD_ADDR, ept.REG_LOAD_SLOT, ept.REG_LOAD_COUNT,
                    ept.tier_base_address(1, HOT), ept.tier_attr_address(1, HOT),
                    ept.tier_base_address(5, NARROW_32), ept.tier_attr_address(4, NARROW_16),
                    ept.matrix_address(ept.matrix_first_row(3, NARROW_16), 5)):
        run.read(address)
    for address in (ept.tier_base_address(2, 3), ept.tier_attr_address(2, 3), 0x0006, 0x00FF, 0x0180,
                    ept.matrix_address(240, 0), 0x2000, 0xFFFF):
        run.write(address, 0x5A5A5A5A)
        run.read(address)
    run.write(ept.tier_base_address(2, HOT), 0xFFFFFFFF)
    run.write(ept.tier_attr_address(2, HOT), 0xFFFFFFFF)
    run.write(ept.tier_base_address(2, NARROW_16), 0xFFFFFFFF)
    run.write(ept.REG_LOAD_SLOT, 0xFFFFFFFF)
    for address in (ept.tier_base_address(2, HOT), ept.tier_attr_address(2, HOT),
                    ept.tier_base_address(2, NARROW_16), ept.REG_LOAD_SLOT):
        run.read(address)
    run.write(ept.tier_attr_address(2, HOT), 0)

    # matrix, tier-map and hot-row-load writes between bags
    run.send(run.mixed_bags(30, narrow=0.4))
    row16 = ept.matrix_first_row(3, NARROW_16)
    run.write(ept.matrix_address(row16, 7), 0x807F01FF)
    run.send(run.mixed_bags(20, narrow=0.4))
    run.write(ept.tier_attr_address(0, HOT), ept.tier_attr(True, 0, scales[4]))
    run.write(ept.tier_base_address(1, HOT), 40)
    run.hot_base[1] = 40
    run.read(ept.tier_attr_address(0, HOT))
    run.send(run.mixed_bags(20, narrow=0.4))
    run.hot_load(0x0400, 16, 16)
    run.send(run.mixed_bags(20, narrow=0.4))

    # a write between the two beats of a six-lookup bag applies after that bag
    six = [run.hot(0) for _ in range(6)]
    run.beat(run.slot_words([six])[:4])
    run.write(ept.tier_attr_address(0, HOT), ept.tier_attr(True, 0, scales[5]))
    run.beat(run.slot_words([six])[4:] + run.slot_words([[run.hot(0)], [run.hot(0)]]))

    # a write after a beat that ends a bag applies at once
    run.send([[run.hot(0)], [run.hot(1)], [run.hot(0), run.hot(1)]])
    run.write(ept.tier_attr_address(0, HOT), ept.tier_attr(True, 0, scales[0]))
    run.send([[run.hot(0)], [run.hot(0), run.hot(1)], [run.hot(0)]])

    # a write after a beat that starts a bag waits for its last lookup
    words = run.slot_words([[run.hot(0)], [run.hot(1)], [run.hot(0), run.hot(1), run.narrow_lookup(4, NARROW_16)],
                            [run.narrow_lookup(4, NARROW_16)], [run.hot(0)]])
    run.beat(words[:4])
    run.write(ept.matrix_address(row16, 2), 0x7F80C031)
    run.beat(words[4:])
    run.send(run.mixed_bags(10, narrow=0.4))

    # clamped staging split
    for value in (700, 1000, 901, 896):
        run.set_hot_slots(value)
        run.read(ept.REG_HOT_SLOTS)
        run.send(run.mixed_bags(8, narrow=0.4))

    # rows of a load whose slot is at or above the hot slots are skipped
    run.set_hot_slots(992)
    run.hot_table(3, 880, scales[1])
    run.hot_load(0x0800, 892, 8)
    run.send([[run.hot(3, slot)] for slot in range(892, 900)])
    run.set_hot_slots(896)
    run.hot_load(0x0880, 892, 8)
    run.send([[run.hot(3, slot)] for slot in range(892, 896)])
    run.set_hot_slots(992)
    run.send([[run.hot(3, slot)] for slot in range(892, 900)] + run.mixed_bags(10, narrow=0.4))

    for address in (ept.REG_LOAD_ADDR, ept.REG_LOAD_SLOT, ept.REG_HOT_SLOTS, ept.tier_attr_address(0, HOT),
                    ept.tier_base_address(1, HOT), ept.tier_base_address(3, HOT)):
        run.read(address)
    run.read_status(clear=False)
    run.finish()


def memory(output):
    run = Run("memory", 106, output)
    scales = run.scales(6)

    # the first access loads hot rows from the reset values of LOAD_ADDR and LOAD_SLOT
    rows = [run.random_row() for _ in range(16)]
    run.hot_load(0x0000, 0, 16, rows=rows, registers=False)
    run.hot_table(0, 0, scales[0])
    run.hot_table(1, 4, scales[1])
    run.narrow_table(10, NARROW_32, 2, scales[2], 0x4000, range(48))
    run.narrow_table(11, NARROW_16, 2, scales[3], 0x5000, range(64), zero_rows=4)

    # row addresses that wrap at 2^32
    run.narrow_table(12, NARROW_16, 2, scales[4], (0x6000 - 0xFFFF00) & ept.MASK32, range(0xFFFF00, 0xFFFF20))
    run.narrow_table(13, NARROW_32, 2, scales[5], (0x7000 - 2 * 0xABC000) & ept.MASK32, range(0xABC000, 0xABC018))
    run.send(run.mixed_bags(150, longest=4, narrow=0.7))

    # narrow lookups as soon after a reset as the tier map allows
    run.reset(main=True, register=False, delay=5)
    run.hot_load(0x0000, 0, 16, rows=rows, registers=False)
    run.entry(11, NARROW_16, *run.entries[(11, NARROW_16)])
    run.send([[(11, NARROW_16, 0), (11, NARROW_16, 1)], [(11, NARROW_16, 2)], [(11, NARROW_16, 3)]])
    run.restore(11, NARROW_16)
    run.restore(12, NARROW_16)
    run.hot_table(0, 0, scales[1])
    run.hot_table(1, 4, scales[0])
    run.send(run.mixed_bags(50, longest=4, narrow=0.6))
    run.finish()


def malformed(output):
    run = Run("malformed", 107, output)
    negative = [-128] * ept.ROW_ELEMENTS
    positive = [127] * ept.ROW_ELEMENTS
    run.hot_load(0x0000, 0, 32, rows=[negative, positive] + [run.random_row() for _ in range(30)])
    run.hot_load(0x0100, 890, 6)
    run.hot_load(0x0200, 764, 4)
    run.hot_table(0, 0, 7)
    run.entry(1, HOT, 1000, ept.tier_attr(True, 0, -8))
    run.hot_table(2, 890, 3)

    # weight row 32 is all -128 for the largest narrow sum
    for word in range(16):
        run.write(ept.matrix_address(32, word), 0x80808080)
    run.weight_rows.add(32)
    run.narrow_table(3, NARROW_16, 0, 7, 0x4000, range(16))
    run.store(0x4010, ept.pack_elements([-128] + [0] * 15))
    run.narrow[(3, NARROW_16)].append(16)

    # entries with a matrix slot beyond the last one, and entries that are not valid
    for table, tier, matrix in ((4, NARROW_32, 5), (5, NARROW_16, 6), (6, NARROW_32, 7)):
        run.entry(table, tier, 0x4000, ept.tier_attr(True, matrix, 1))
    run.entry(7, HOT, 0, ept.tier_attr(False, 0, 3) | 0x7FFFF0F0)
    run.entry(8, NARROW_16, 0x4000, ept.tier_attr(False, 0, 2))
    run.read_status()

    # reserved tier
    run.send([[run.hot(0), (0, 3, 5)], [(3, 3, 0)], [run.hot(2), run.narrow_lookup(3, NARROW_16)]])
    run.read_status()

    # entries not valid, including one never written
    run.send([[(7, HOT, 1), run.hot(0)], [(8, NARROW_16, 3)], [(3, NARROW_32, 0), run.narrow_lookup(3, NARROW_16)]])
    run.read_status()

    # narrow tiers without a matrix
    run.send([[(4, NARROW_32, 0), run.hot(2)], [(5, NARROW_16, 1)], [(6, NARROW_32, 2), run.narrow_lookup(3, NARROW_16)]])
    run.read_status()

    # hot slots at and beyond the split, indices from 1024, and a sum past 1023
    run.send([[(2, HOT, 5)], [(2, HOT, 0), (2, HOT, 6)], [(1, HOT, 23), run.hot(0)], [(1, HOT, 30)],
              [(0, HOT, 1024), (0, HOT, 1027), run.hot(2)], [(0, HOT, 0xFFFFFF)]])
    run.read_status()

    # the split moves the limit
    run.set_hot_slots(768)
    run.send([[(2, HOT, 5), run.hot(0)], [(0, HOT, 767)]])
    run.read_status()
    run.set_hot_slots(896)
    run.send([[(2, HOT, 5), (2, HOT, 4)], [(0, HOT, 895 - 890)]])
    run.read_status()

    # longest bag, then lookups past it
    run.send([[(0, HOT, 0)] * 32, [(3, NARROW_16, 16)] * 32])
    run.read_status()
    run.send([[(0, HOT, 0)] * 40, [(0, HOT, 1)] * 32 + [(3, NARROW_16, 16)], [run.hot(2)]])
    run.read_status()

    # beats with no valid slot, also inside a bag
    junk = [ept.lookup_slot(3, 3, 7, True) & 0x7FFFFFFF] * 4
    run.add(ept.BEAT, data=ept.beat_data(junk))
    words = run.slot_words([[run.hot(0), run.hot(2), run.hot(0), run.hot(0), run.hot(2)]])
    run.beat(words[:3])
    run.add(ept.BEAT, data=ept.beat_data(junk))
    run.add(ept.BEAT, data=0)
    run.beat(words[3:])

    # slots after an invalid slot are ignored, whatever they hold
    first = run.slot_words([[run.hot(0), run.hot(2)]])
    tail = ept.lookup_slot(3, 3, 1, True)
    run.add(ept.BEAT, data=ept.beat_data([first[0], junk[0], tail, tail]))
    run.add(ept.BEAT, data=ept.beat_data([first[1], run.random.getrandbits(31), tail, tail]))
    run.send([[run.hot(2)]])
    run.read_status()

    # several flags at once, cleared one at a time
    run.send([[(0, 3, 1), (4, NARROW_32, 1), (2, HOT, 9), run.hot(0)], [(0, 3, 1)] * 2])
    run.drain()
    run.read(ept.REG_STATUS)
    for mask in (0x2, 0x0, 0xD):
        run.write(ept.REG_STATUS, mask)
        run.read(ept.REG_STATUS)
    run.send(run.mixed_bags(40, narrow=0.3))
    run.read_status(clear=False)
    run.finish()


def reset_main(output):
    run = Run("reset_main", 108, output)
    scales = run.scales(6)
    run.set_hot_slots(800)
    run.hot_table(0, 0, scales[0])
    run.hot_table(1, 10, scales[1])
    run.narrow_table(2, NARROW_16, 1, scales[2], 0x4000, range(32))
    run.hot_load(0x0000, 0, 32)
    run.send([[run.hot(0), (0, 3, 1)]])
    run.read_status(clear=False)
    run.send(run.mixed_bags(80, narrow=0.4))

    # main reset in mid-traffic, a register access right after it
    run.reset(main=True, register=False, delay=3)
    run.read_either(ept.REG_HOT_SLOTS)
    for address in (ept.REG_HOT_SLOTS, ept.REG_STATUS, ept.tier_attr_address(0, HOT), ept.tier_base_address(2, NARROW_16),
                    ept.REG_LOAD_ADDR, ept.REG_LOAD_SLOT, ept.REG_ID):
        run.read(address)
    rows = [run.random_row() for _ in range(32)]
    run.hot_table(3, 0, scales[3])
    run.hot_table(4, 100, scales[4])
    run.narrow_table(5, NARROW_16, 1, scales[5], 0x5000, range(32))
    run.hot_load(0x0400, 100, 32, rows=rows)
    run.send(run.mixed_bags(60, narrow=0.4))

    # main reset during register writes
    for address, value, delay in ((ept.REG_LOAD_ADDR, 0x00012345, 12),
                                  (ept.tier_attr_address(3, HOT), ept.tier_attr(True, 0, 5), 30)):
        run.write_with_reset(address, value, main=True, register=False, delay=delay)
        run.read_either(address)
        for table in (3, 4):
            run.restore(table, HOT)
        run.restore(5, NARROW_16)
        run.hot_load(0x0400, 100, 32, rows=rows)
        run.send(run.mixed_bags(30, narrow=0.4))

    # a write that starts while the main side is still in reset is answered as in reset
    run.write_with_reset(ept.REG_LOAD_ADDR, 0x00054321, main=True, register=False, delay=1)
    run.read_either(ept.REG_LOAD_ADDR)
    run.finish()


def reset_reg(output):
    run = Run("reset_reg", 109, output)
    scales = run.scales(4)
    run.hot_table(0, 0, scales[0])
    run.hot_table(1, 6, scales[1])
    run.hot_table(2, 12, scales[2])
    run.narrow_table(6, NARROW_16, 0, scales[3], 0x4000, range(32))
    run.hot_load(0x0000, 0, 32)

    # register reset at offsets that step through a LOAD_ADDR write, bags in flight
    for delay in (0, 5, 11, 16, 22, 27, 33, 38, 44, 49, 55, 60):
        old = run.random.getrandbits(32)
        run.send(run.mixed_bags(8, narrow=0.3))
        run.write(ept.REG_LOAD_ADDR, old)
        run.send(run.mixed_bags(3, narrow=0.3))
        run.write_with_reset(ept.REG_LOAD_ADDR, ~old, main=False, register=True, delay=delay)
        run.read_either(ept.REG_LOAD_ADDR)
    run.send(run.mixed_bags(6, narrow=0.3))
    run.hot_load(0x0400, 32, 16)
    run.send(run.mixed_bags(20, narrow=0.3))
    run.read_status(clear=False)
    run.finish()


def reset_both(output):
    run = Run("reset_both", 110, output)
    run.reset(main=True, register=True)

    # right after the resets the tier maps are clear, so these lookups are malformed
    run.send([[(0, HOT, 3)], [(5, NARROW_16, 0), (0, HOT, 1)]])
    run.read_status()
    run.read(ept.REG_ID)
    scales = run.scales(4)
    rows = [run.random_row() for _ in range(32)]
    run.hot_table(0, 0, scales[0])
    run.hot_table(1, 3, scales[1])
    run.hot_table(2, 16, scales[2])
    run.narrow_table(5, NARROW_16, 4, scales[3], 0x4000, range(32))
    run.hot_load(0x0000, 0, 32, rows=rows)
    run.send(run.mixed_bags(70, narrow=0.4))

    # both resets at minimum length in mid-traffic
    for delay in (7, 21):
        run.reset(main=True, register=True, delay=delay)
        for table in (0, 1, 2):
            run.restore(table, HOT)
        run.restore(5, NARROW_16)
        run.hot_load(0x0000, 0, 32, rows=rows)
        run.send(run.mixed_bags(40, narrow=0.4))
    run.read_status(clear=False)
    run.finish()


# the bench runs this with the main clock slowed below clk_reg, so that the main side takes a request
# after the register side has been reset under it and the initiator has moved its address
def crossing(output):
    run = Run("crossing", 111, output)
    scales = run.scales(3)
    run.hot_table(0, 0, scales[0])
    run.hot_table(1, 20, scales[1])
    run.narrow_table(6, NARROW_16, 1, scales[2], 0x4000, range(32))
    run.hot_load(0x0000, 0, 48)
    others = (ept.REG_LOAD_SLOT, ept.REG_HOT_SLOTS, ept.tier_attr_address(9, HOT))
    for delay in range(8):
        for other in others:
            old = run.random.getrandbits(32)
            run.write(ept.REG_LOAD_ADDR, old)
            run.send(run.mixed_bags(3, narrow=0.3))
            run.write_with_reset(ept.REG_LOAD_ADDR, ~old, main=False, register=True, delay=delay, other=other)
            run.read_either(ept.REG_LOAD_ADDR)
            run.read(other)
    run.send(run.mixed_bags(10, narrow=0.3))
    run.read_status(clear=False)
    run.finish()


RUNS = (workload, stalls, retry, fill, config, memory, malformed, reset_main, reset_reg, reset_both, crossing)


def main():
    output = sys.argv[1] if len(sys.argv) > 1 else CASES
    for make in RUNS:
        make(output)


if __name__ == "__main__":
    main()
