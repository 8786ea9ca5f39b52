#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import tcu_model  # noqa: E402

COLUMNS = 32
ROWS = 8

# the testbench reads each file into an array of this many 264-bit words
VECTOR_WORDS = 16384
CASE_MARK = 0xC5

E4M3_NAN = (0x7F, 0xFF)
E4M3_ONE = 0x38
E4M3_MAX = 0x7E
NAN_BITS = 0x7FC00000
INFINITY_BITS = 0x7F800000
SIGN_BIT = 0x80000000


class Case:
    def __init__(self, name, k_blocks, tile_enable, blocks, banks, sequence):
        self.name = name
        self.k_blocks = k_blocks
        self.tile_enable = tile_enable
        self.blocks = blocks
        self.banks = banks
        self.sequence = sequence
        self.image = tcu_model.weight_image(blocks, k_blocks)
        groups = [banks[index] for index in sequence]
        self.results = tcu_model.run(k_blocks, len(sequence), tile_enable, groups, self.image)

    def result(self, group, row, column):
        beat = self.results[32 * group + 4 * row + column // 8]
        return (beat >> (32 * (column % 8))) & 0xFFFFFFFF

    def words(self):
        header = (CASE_MARK << 256) | (len(self.banks) << 48) | (self.tile_enable << 32)
        header |= (len(self.sequence) << 16) | self.k_blocks
        lines = [f"// {self.name}: k_blocks {self.k_blocks}, row_groups {len(self.sequence)}, "
                 f"tile_enable 0x{self.tile_enable:02x}, banks {len(self.banks)}",
                 f"{header:066x}"]
        lines += [f"{index:02x}" for index in self.sequence]
        lines += [f"{beat:064x}" for beat in self.image]
        for bank in self.banks:
            lines += [f"{scale:02x}{data:064x}" for data, scale in bank]
        lines += [f"{beat:064x}" for beat in self.results]
        return lines

    def word_count(self):
        return 1 + len(self.sequence) + len(self.image) + len(self.banks) * 8 * self.k_blocks + len(self.results)


def random_e4m3(rng, nan_chance=0.0):
    if rng.random() < nan_chance:
        return rng.choice(E4M3_NAN)
    while True:
        value = rng.randrange(256)
        if value not in E4M3_NAN:
            return value


def random_bank(rng, k_blocks, scales=(118, 136), nan_chance=0.0, scale_nan_chance=0.0):
    bank = []
    for _ in range(8 * k_blocks):
        data = tcu_model.pack_activations([random_e4m3(rng, nan_chance) for _ in range(32)])
        scale = 0xFF if rng.random() < scale_nan_chance else rng.randint(*scales)
        bank.append((data, scale))
    return bank


def distinct_weight_blocks(rng, k_blocks, scales=(112, 142)):
    # every lane block differs from its neighbours in metadata and scale, so a stale field shows
    blocks = []
    used_metadata = set()
    previous_scales = [None] * COLUMNS
    for _ in range(k_blocks):
        columns = []
        for tile in range(8):
            tile_scales = set()
            for lane in range(4):
                column = 4 * tile + lane
                while True:
                    metadata = rng.getrandbits(32)
                    if metadata not in used_metadata:
                        break
                used_metadata.add(metadata)
                while True:
                    scale = rng.randint(*scales)
                    if scale not in tile_scales and scale != previous_scales[column]:
                        break
                tile_scales.add(scale)
                previous_scales[column] = scale
                weights = [random_e4m3(rng) for _ in range(16)]
                columns.append(tcu_model.pack_lane_block(weights, metadata, scale))
        blocks.append(columns)
    return blocks


def random_case(rng, name, k_blocks, row_groups, tile_enable=0xFF, bank_count=None):
    blocks = distinct_weight_blocks(rng, k_blocks)
    bank_count = row_groups if bank_count is None else bank_count
    banks = [random_bank(rng, k_blocks) for _ in range(bank_count)]
    if bank_count == row_groups:
        sequence = list(range(row_groups))
    else:
        sequence = list(range(bank_count)) + [rng.randrange(bank_count) for _ in range(row_groups - bank_count)]
        rng.shuffle(sequence)
    return Case(name, k_blocks, tile_enable, blocks, banks, sequence)


def expect(case, group, row, column, bits, what):
    got = case.result(group, row, column)
    if got != bits:
        raise SystemExit(f"{case.name}: {what} at group {group} row {row} column {column} "
                         f"gives 0x{got:08x}, designed 0x{bits:08x}")


def fp32_power(exponent, negative=False):
    return (SIGN_BIT if negative else 0) | ((exponent + 127) << 23)


def nan_selection_case(rng):
    # columns 0 to 15 read positions 0 and 1 of every group of four, columns 16 to 31 positions 2 and 3
    blocks = []
    columns = []
    for column in range(COLUMNS):
        nibble = 0x4 if column < 16 else 0xE
        metadata = int(f"{nibble:x}" * 8, 16)
        weights = [random_e4m3(rng) for _ in range(16)]
        scale = rng.randint(120, 134)
        if column == 5:
            weights[3] = 0x7F
        if column == 20:
            scale = 0xFF
        if column == 9:
            weights[6] = 0xFF
        columns.append(tcu_model.pack_lane_block(weights, metadata, scale))
    blocks.append(columns)

    bank = random_bank(rng, 1)
    rows = [tcu_model.unpack_activations(data) for data, _ in bank]
    scales = [scale for _, scale in bank]
    for group in range(8):
        rows[1][4 * group + 2] = 0x7F
        rows[1][4 * group + 3] = 0xFF
        rows[2][4 * group] = 0xFF
    scales[3] = 0xFF
    bank = [(tcu_model.pack_activations(values), scale) for values, scale in zip(rows, scales)]
    case = Case("nan_selection", 1, 0xFF, blocks, [bank], [0])

    for row in range(ROWS):
        for column in range(COLUMNS):
            nan = column in (5, 9, 20) or row == 3
            nan = nan or (row == 1 and column >= 16) or (row == 2 and column < 16)
            got = case.result(0, row, column)
            if nan and got != NAN_BITS:
                expect(case, 0, row, column, NAN_BITS, "NaN")
            if not nan and got == NAN_BITS:
                raise SystemExit(f"nan_selection: unselected NaN leaks into row {row} column {column}")
    return case


def subnormal_case(rng):
    def subnormal():
        return rng.choice((0x00, 0x80)) | rng.randint(0, 7)

    blocks = []
    for _ in range(2):
        columns = []
        for column in range(COLUMNS):
            weights = [subnormal() if column % 2 == 0 else random_e4m3(rng) for _ in range(16)]
            columns.append(tcu_model.pack_lane_block(weights, rng.getrandbits(32), rng.randint(124, 130)))
        blocks.append(columns)
    bank = []
    for index in range(16):
        values = [subnormal() if index % 8 < 4 else random_e4m3(rng) for _ in range(32)]
        bank.append((tcu_model.pack_activations(values), rng.randint(124, 130)))
    return Case("subnormal", 2, 0xFF, blocks, [bank], [0])


def range_case(rng):
    # w0 on position 0 is the only nonzero weight, so a block product is w0 x a0 x 2^(s_a - 127)
    one_point_five = 0x3C
    blocks = []
    for _ in range(2):
        columns = []
        for column in range(COLUMNS):
            weights = [0] * 16
            weights[0] = one_point_five | (0x80 if column % 4 == 3 else 0)
            metadata = rng.getrandbits(32) & ~0x3
            columns.append(tcu_model.pack_lane_block(weights, metadata, 127))
        blocks.append(columns)

    def row(value, scale):
        values = [random_e4m3(rng) for _ in range(32)]
        values[0] = value
        return tcu_model.pack_activations(values), scale

    minus = 0x80
    first = [row(E4M3_ONE, 254), row(E4M3_MAX, 254), row(E4M3_MAX, 254), row(E4M3_ONE, 1),
             row(E4M3_ONE, 0), row(0x39, 1), row(E4M3_ONE, 127), row(E4M3_ONE, 127)]
    second = [row(E4M3_ONE, 254), row(E4M3_ONE, 127), row(E4M3_MAX | minus, 254), row(E4M3_ONE | minus, 1),
              row(E4M3_ONE, 0), row(E4M3_ONE | minus, 1), row(E4M3_ONE, 103), row(0x00, 127)]
    case = Case("range", 2, 0xFF, blocks, [first + second], [0])

    for column in range(COLUMNS):
        negative = column % 4 == 3
        infinity = INFINITY_BITS | (SIGN_BIT if negative else 0)
        expect(case, 0, 0, column, infinity, "sum overflow")
        expect(case, 0, 1, column, infinity, "block overflow plus finite")
        expect(case, 0, 2, column, NAN_BITS, "infinity minus infinity")
        expect(case, 0, 3, column, 0, "exact cancellation")
        expect(case, 0, 4, column, 0, "block flush to zero")
        expect(case, 0, 5, column, 0, "sum flush to zero")
        # 1.5 + 1.5 x 2^-24 is above the halfway point, so it rounds up by one ulp
        expect(case, 0, 6, column, 0x3FC00001 | (SIGN_BIT if negative else 0), "sum rounding")
        expect(case, 0, 7, column, 0x3FC00000 | (SIGN_BIT if negative else 0), "plus zero")
    return case


def tie_case(rng):
    # w0 = 8.0 on position 0 and w1 = 2^-9 on position 1, so S = 2^24 x a0 / 8 + a1 x 2^9 in units of 2^-18
    eight = 0x50
    blocks = []
    weight_scales = [rng.randint(120, 134) for _ in range(COLUMNS)]
    for _ in range(2):
        columns = []
        for column in range(COLUMNS):
            weights = [0] * 16
            weights[0] = eight
            weights[1] = 0x01
            metadata = (rng.getrandbits(32) & ~0xF) | 0x4
            columns.append(tcu_model.pack_lane_block(weights, metadata, weight_scales[column]))
        blocks.append(columns)

    def row(a0, a1, scale):
        values = [random_e4m3(rng) for _ in range(32)]
        values[0] = a0
        values[1] = a1
        return tcu_model.pack_activations(values), scale

    first = [row(eight, 0x01, 127), row(eight, 0x03, 127), row(eight, 0x81, 127), row(eight, 0x05, 127),
             row(eight, 0x02, 127), row(eight, 0x81, 120), row(eight, 0x87, 127), row(eight, 0x01, 127)]
    second = [row(0x00, 0x00, 127), row(0x00, 0x00, 127), row(eight, 0x00, 102), row(0x00, 0x00, 127),
              row(0x00, 0x00, 127), row(eight | 0x80, 0x00, 95), row(0x00, 0x00, 127), row(0x00, 0x01, 103)]
    case = Case("ties", 2, 0xFF, blocks, [first + second], [0])

    for column in range(COLUMNS):
        # block product S x 2^(s_a + s_w - 272)
        base = weight_scales[column] - 145
        expect(case, 0, 0, column, fp32_power(base + 24), "block tie to even, down")
        expect(case, 0, 1, column, fp32_power(base + 24) | 2, "block tie to even, up")
        expect(case, 0, 2, column, fp32_power(base + 24), "sum tie to even, up")
        expect(case, 0, 3, column, fp32_power(base + 24) | 2, "block tie to even, down to 4")
        expect(case, 0, 4, column, fp32_power(base + 24) | 1, "exact 25-bit sum")
    return case


def distinct_pair_metadata(rng, used):
    # the two indices of every group differ, because a shared position would hide a stuck flag of one weight
    while True:
        metadata = 0
        for group in range(8):
            first, second = rng.sample(range(4), 2)
            metadata |= (first | (second << 2)) << (4 * group)
        if metadata not in used:
            used.add(metadata)
            return metadata


def nan_position_case(rng):
    # row m of group g holds its only NaN activation at position 8g + m
    used_metadata = set()
    columns = []
    for _ in range(COLUMNS):
        metadata = distinct_pair_metadata(rng, used_metadata)
        weights = [rng.choice((0x00, 0x80)) if rng.random() < 0.25 else random_e4m3(rng) for _ in range(16)]
        columns.append(tcu_model.pack_lane_block(weights, metadata, rng.randint(120, 134)))
    banks = []
    for group in range(4):
        bank = []
        for row in range(ROWS):
            values = [random_e4m3(rng) for _ in range(32)]
            values[8 * group + row] = rng.choice(E4M3_NAN)
            bank.append((tcu_model.pack_activations(values), rng.randint(120, 134)))
        banks.append(bank)
    case = Case("nan_positions", 1, 0xFF, [columns], banks, [0, 1, 2, 3])

    for column in range(COLUMNS):
        _, metadata, _ = tcu_model.unpack_lane_block(columns[column])
        selected = {tcu_model.selected_position(metadata, index) for index in range(16)}
        for position in range(32):
            if position in selected:
                expect(case, position // 8, position % 8, column, NAN_BITS, "selected NaN activation")
            elif case.result(position // 8, position % 8, column) == NAN_BITS:
                raise SystemExit(f"nan_positions: unselected NaN at position {position} leaks into column {column}")
    return case


def nan_weight_cases(rng):
    # in case r, column c holds its only NaN weight at index (c + r) mod 16
    cases = []
    for shift in range(16):
        columns = []
        for column in range(COLUMNS):
            weights = [random_e4m3(rng) for _ in range(16)]
            weights[(column + shift) % 16] = rng.choice(E4M3_NAN)
            columns.append(tcu_model.pack_lane_block(weights, rng.getrandbits(32), rng.randint(120, 134)))
        case = Case(f"nan_weight_{shift}", 1, 0xFF, [columns], [random_bank(rng, 1)], [0])
        for row in range(ROWS):
            for column in range(COLUMNS):
                expect(case, 0, row, column, NAN_BITS, "NaN weight")
        cases.append(case)
    return cases


def compare_case(rng):
    # the two block products of a row differ in one bit of their magnitude and have opposite signs, and
    # the accumulator add must order its operands by that bit alone
    big_weight = 0x38
    middle_weight = 0x48
    low_weight = 0x01
    big_activation = 0x60
    weight_scale = 127
    mantissa_scale = 115

    # S = 2^23 from the big pair, plus 2^bit from the middle or the low pair
    def small_activations(bit):
        if bit < 3:
            return 0x00, 1 << bit
        if bit < 11:
            return 0x00, (bit - 2) << 3
        if bit < 14:
            return 1 << (bit - 11), 0x00
        return (bit - 13) << 3, 0x00

    blocks = []
    for k_block in range(2):
        columns = []
        used_metadata = set()
        for column in range(COLUMNS):
            sign = 0x80 if column % 2 else 0x00
            weights = [0x00] * 16
            weights[0] = big_weight | sign
            weights[2] = middle_weight | sign
            weights[4] = low_weight | sign
            metadata = distinct_pair_metadata(rng, used_metadata)
            columns.append(tcu_model.pack_lane_block(weights, metadata, weight_scale))
        blocks.append(columns)

    # bit, K-block of the larger magnitude, opposite signs, with one exact cancellation and one sum
    combinations = [(bit, larger, True) for bit in range(31) for larger in range(2)]
    combinations += [(None, 0, True), (23, 1, False)]
    rng.shuffle(combinations)

    def activation_row(k_block, bit, larger, opposite):
        sign = 0x80 if (opposite and k_block == 1) else 0x00
        values = [random_e4m3(rng) for _ in range(32)]
        middle, low = 0x00, 0x00
        scale = mantissa_scale
        if bit is not None and bit < 23 and k_block == larger:
            middle, low = small_activations(bit)
        if bit is not None and bit >= 23:
            step = 1 << (bit - 23)
            scale = (100 & ~step) - 5 + (step if k_block == larger else 0)
        for position in range(4):
            values[position] = big_activation | sign
            values[4 + position] = middle | sign if middle else 0x00
            values[8 + position] = low | sign if low else 0x00
        return tcu_model.pack_activations(values), scale

    banks = []
    for group in range(8):
        rows = [combinations[8 * group + row] for row in range(ROWS)]
        banks.append([activation_row(k_block, *rows[row]) for k_block in range(2) for row in range(ROWS)])
    case = Case("compare", 2, 0xFF, blocks, banks, list(range(8)))

    for group in range(8):
        for row in range(ROWS):
            bit, larger, opposite = combinations[8 * group + row]
            entries = [banks[group][ROWS * k_block + row] for k_block in range(2)]
            for column in range(COLUMNS):
                products = [tcu_model.block_product(tcu_model.unpack_activations(data), scale, blocks[k_block][column])
                            for k_block, (data, scale) in enumerate(entries)]
                difference = products[0] ^ products[1]
                designed = (1 << bit) if bit is not None else 0
                if (difference & 0x7FFFFFFF) != designed or (difference >> 31) != int(opposite):
                    raise SystemExit(f"compare: group {group} row {row} column {column} gives block products "
                                     f"0x{products[0]:08x} and 0x{products[1]:08x}")
                if bit is not None and (products[larger] & 0x7FFFFFFF) < (products[1 - larger] & 0x7FFFFFFF):
                    raise SystemExit(f"compare: group {group} row {row} has its larger product in the wrong K-block")
                expect(case, group, row, column, tcu_model.fp32_add(products[0], products[1]), "ordered add")
    return case


# Weights 0 to 7 are 2^-9 and weights 8 to 15 are 32, on positions 4g and 4g+1 of their group, so an
# activation with significand q and effective exponent f adds q << (f - 1) to S, or 14 bits higher.
SOLVER_LOW = 0x01
SOLVER_HIGH = 0x60
SOLVER_HIGH_SHIFT = 14
SOLVER_METADATA = 0x44444444
SOLVER_SCALE = 118


def solver_position(index):
    return 4 * (index // 2) + index % 2


def solver_block(negative, scale=SOLVER_SCALE):
    sign = 0x80 if negative else 0x00
    weights = [(SOLVER_LOW if index < 8 else SOLVER_HIGH) | sign for index in range(16)]
    return tcu_model.pack_lane_block(weights, SOLVER_METADATA, scale)


def solver_blocks(k_blocks):
    # odd columns negate every product, so each lane sees both signs across the rows
    return [[solver_block(column % 2 == 1) for column in range(COLUMNS)] for _ in range(k_blocks)]


def activations_for_sum(rng, total):
    # the top four bits of what is left go to one weight at a time
    values = [random_e4m3(rng) for _ in range(32)]
    for index in range(16):
        values[solver_position(index)] = rng.choice((0x00, 0x80))
    sign = 0x80 if total < 0 else 0x00
    remaining = abs(total)
    low = list(range(8))
    high = list(range(8, 16))
    while remaining:
        if remaining < 8:
            index = low.pop(0)
            values[solver_position(index)] = sign | remaining
            break
        shift = remaining.bit_length() - 4
        significand = remaining >> shift
        if shift >= SOLVER_HIGH_SHIFT:
            index = high.pop(0)
            shift -= SOLVER_HIGH_SHIFT
        else:
            index = low.pop(0)
        if shift > 14:
            raise SystemExit(f"solver: {total} is out of reach")
        # exponent 15 with mantissa 7 is NaN
        if shift == 14 and significand == 15:
            significand = 14
        values[solver_position(index)] = sign | ((shift + 1) << 3) | (significand - 8)
        remaining -= significand << (shift + (SOLVER_HIGH_SHIFT if index >= 8 else 0))
    return values


def activations_for_value(rng, bits, weight_scale=SOLVER_SCALE):
    # activations and scale whose block product under a positive solver block is exactly bits
    negative = bits >> 31
    exponent = (bits >> 23) & 0xFF
    if bits == NAN_BITS:
        return activations_for_sum(rng, rng.randint(1, 1 << 20)), 0xFF
    if exponent == 0xFF:
        total, scale = 1 << 28, 254
    elif exponent == 0:
        total, scale = 0, rng.randint(100, 150)
    else:
        significand = (bits & 0x7FFFFF) | 0x800000
        trailing = (significand & -significand).bit_length() - 1
        for shift in [4] + list(range(8, -trailing - 1, -1)):
            scale = exponent + 122 - weight_scale - shift
            if 0 <= scale <= 254:
                break
        else:
            raise SystemExit(f"solver: 0x{bits:08x} is out of reach")
        total = significand << shift if shift >= 0 else significand >> -shift
    values = activations_for_sum(rng, -total if negative else total)
    got = tcu_model.block_product(values, scale, solver_block(False, weight_scale))
    if got != bits:
        raise SystemExit(f"solver: 0x{bits:08x} came out as 0x{got:08x}")
    return values, scale


def fp32(exponent, fraction=0, negative=False):
    return (SIGN_BIT if negative else 0) | (exponent << 23) | fraction


def rounding_case(rng):
    # block products whose rounding carries into the exponent, or just does not, around every range
    # check and every exponent bit
    rows = []
    carried = [-2, -1, 0, 1, 2, 3, 4, 5, 8, 9, 16, 17, 32, 33, 64, 65, 128, 129, 200, 253, 254, 255, 256]
    kept = [-3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 8, 16, 32, 64, 128, 252, 253, 254, 255, 256, 258]
    for exponent in carried:
        # S = 2^n - 1 rounds up to 2^n
        length = max(25, exponent + 27 - 254)
        rows.append((exponent, True, (1 << length) - 1, exponent - length + 27))
    for exponent in kept:
        # S = 2^n - 2^(n - 24) keeps 24 ones
        length = max(25, exponent + 28 - 254)
        rows.append((exponent, False, (1 << length) - (1 << (length - 24)), exponent - length + 28))
    rows.append((None, False, 5, 0))
    rows.append((None, False, (1 << 25) + 1, 254))
    rows.append((None, False, 3, 200))
    while len(rows) % ROWS:
        rows.append((None, False, rng.randint(1 << 20, 1 << 31), rng.randint(0, 254)))

    banks = []
    for group in range(len(rows) // ROWS):
        bank = []
        for row in range(ROWS):
            exponent, carry, total, scale = rows[ROWS * group + row]
            if not 0 <= scale <= 254:
                raise SystemExit(f"rounding: scale {scale} for exponent {exponent}")
            negative = (ROWS * group + row) % 2 == 1
            bank.append((tcu_model.pack_activations(activations_for_sum(rng, -total if negative else total)), scale))
        banks.append(bank)
    case = Case("rounding", 1, 0xFF, solver_blocks(1), banks, list(range(len(banks))))

    for index, (exponent, carry, total, scale) in enumerate(rows):
        if exponent is None:
            continue
        negative = index % 2 == 1
        if exponent <= 0:
            designed = 0
        elif exponent >= 255:
            designed = INFINITY_BITS | (SIGN_BIT if negative else 0)
        else:
            designed = fp32(exponent, 0 if carry else 0x7FFFFF, negative)
        for column in range(COLUMNS):
            flipped = designed ^ (SIGN_BIT if column % 2 and designed else 0)
            expect(case, index // ROWS, index % ROWS, column, flipped, "carried rounding" if carry else "rounding")
    return case


def adder_rows(rng):
    # pairs (accumulator, block product) around the adder's paths, cases and range checks
    one = fp32(127)
    ones = 0x7FFFFF
    rows = []

    # every alignment distance, adding and subtracting, with a full, a sparse and a random smaller operand
    for distance in list(range(0, 36)) + [40, 60, 126]:
        for subtract in (False, True):
            for fraction in (ones, 1, rng.getrandbits(23)):
                larger_exponent = rng.randint(max(distance + 1, 40), 200)
                larger = fp32(larger_exponent, rng.getrandbits(23))
                smaller = fp32(larger_exponent - distance, fraction, subtract)
                rows.append((larger, smaller) if rng.random() < 0.5 else (smaller, larger))

    # ties after alignment, decided by the sticky bit alone
    for distance in (24, 25, 26, 30):
        for sticky in (0, 1):
            rows.append((one, fp32(127 - distance, sticky)))
            rows.append((fp32(127, 1), fp32(127 - distance, sticky)))
            rows.append((fp32(127, 1, True), fp32(127 - distance, sticky)))
    rows.append((one, fp32(127 - 24, 0, True)))
    rows.append((fp32(128), fp32(127 - 24, 0, True)))

    # cancellation on the near path, one and two places at distance 1, and down to the last bit
    for cancelled in range(23):
        rows.append((fp32(100, ones), fp32(100, ones - (1 << cancelled), True)))
    rows.append((fp32(100, ones), fp32(100, 0, True)))
    rows.append((fp32(101), fp32(100, ones, True)))
    rows.append((fp32(101, 1 << 22), fp32(100, ones, True)))
    rows.append((fp32(101, 3 << 21), fp32(100, ones, True)))
    rows.append((fp32(101, 1), fp32(100, 0, True)))
    rows.append((fp32(77, 12345), fp32(77, 12345, True)))

    # carries, overflow and the bottom of the range
    rows.append((fp32(254, ones), fp32(254, ones)))
    rows.append((fp32(254, ones), fp32(230)))
    rows.append((fp32(254, ones), fp32(229, ones)))
    rows.append((fp32(253, ones), fp32(253, 1)))
    rows.append((fp32(200, ones), fp32(176)))
    rows.append((fp32(1), fp32(1, 0, True)))
    rows.append((fp32(1, 1), fp32(1, 0, True)))
    rows.append((fp32(2), fp32(1, ones, True)))
    rows.append((fp32(2), fp32(1, 1, True)))
    rows.append((fp32(1), fp32(1)))
    rows.append((fp32(3), fp32(1, 1, True)))
    rows.append((fp32(2, 5), fp32(2, 3, True)))
    rows.append((fp32(5), fp32(4, ones, True)))
    rows.append((fp32(1, ones), fp32(1, 0, True)))

    # zeros, infinities and NaN on either side
    infinity = INFINITY_BITS
    minus_infinity = INFINITY_BITS | SIGN_BIT
    for first, second in ((0, one), (one, 0), (0, 0), (0, fp32(1)), (infinity, one), (one, infinity),
                          (infinity, infinity), (infinity, minus_infinity), (minus_infinity, infinity),
                          (NAN_BITS, one), (one, NAN_BITS), (NAN_BITS, infinity), (infinity, NAN_BITS),
                          (minus_infinity, fp32(254, ones)), (0, minus_infinity)):
        rows.append((first, second))
    return rows


def adder_case(rng):
    rows = adder_rows(rng)
    while len(rows) % ROWS:
        rows.append((fp32(rng.randint(1, 254), rng.getrandbits(23)), fp32(rng.randint(1, 254), rng.getrandbits(23))))
    banks = []
    for group in range(len(rows) // ROWS):
        entries = [activations_for_value(rng, rows[ROWS * group + row][k_block])
                   for k_block in range(2) for row in range(ROWS)]
        banks.append([(tcu_model.pack_activations(values), scale) for values, scale in entries])
    case = Case("adder", 2, 0xFF, solver_blocks(2), banks, list(range(len(banks))))

    for index, (first, second) in enumerate(rows):
        for column in (0, 1):
            flip = SIGN_BIT if column else 0
            operands = [bits if bits in (0, NAN_BITS) else bits ^ flip for bits in (first, second)]
            expect(case, index // ROWS, index % ROWS, column, tcu_model.fp32_add(*operands), "adder")
    return case


def random_special_case(rng):
    blocks = []
    for _ in range(6):
        columns = []
        for _ in range(COLUMNS):
            weights = [random_e4m3(rng, 0.004) for _ in range(16)]
            scale = 0xFF if rng.random() < 0.01 else rng.choice((rng.randint(0, 255), rng.randint(100, 154)))
            columns.append(tcu_model.pack_lane_block(weights, rng.getrandbits(32), scale))
        blocks.append(columns)
    banks = [random_bank(rng, 6, (0, 254), 0.003, 0.02) for _ in range(2)]
    return Case("random_special", 6, 0xFF, blocks, banks, [0, 1])


def write_cases(path, cases):
    lines = ["// generated by tests/gen_cases.py from model/tcu_model.py, do not edit"]
    words = 0
    for case in cases:
        lines += case.words()
        words += case.word_count()
    lines.append("// end")
    lines.append("0" * 66)
    if words + 1 > VECTOR_WORDS:
        raise SystemExit(f"{path}: {words + 1} words, the testbench holds {VECTOR_WORDS}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{os.path.relpath(path)}: {len(cases)} cases, {words + 1} words")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    def path(name):
        return os.path.join(arguments.out, name + ".hex")

    # workload
    rng = random.Random(1001)
    write_cases(path("workload"), [random_case(rng, "workload", 32, 32, 0xFF, bank_count=4)])

    # random shapes with distinct lane fields
    rng = random.Random(1002)
    shapes = [(1, 3), (32, 2), (rng.randint(2, 31), rng.randint(1, 4)), (rng.randint(2, 31), rng.randint(1, 4)),
              (rng.randint(2, 31), rng.randint(1, 4))]
    write_cases(path("gemm"), [random_case(rng, f"gemm_{index}", k_blocks, row_groups)
                               for index, (k_blocks, row_groups) in enumerate(shapes)])

    # special values
    rng = random.Random(1003)
    write_cases(path("special"), [nan_selection_case(rng), subnormal_case(rng), range_case(rng), tie_case(rng),
                                  random_special_case(rng), nan_position_case(rng), compare_case(rng)]
                + nan_weight_cases(rng) + [rounding_case(rng), adder_case(rng)])

    # result backpressure
    rng = random.Random(1004)
    write_cases(path("stall"), [random_case(rng, "stall_short", 1, 6),
                                random_case(rng, "stall_long", 32, 3, bank_count=2)])

    # tile subsets
    rng = random.Random(1005)
    write_cases(path("tiles"), [random_case(rng, "tiles_0_2", 4, 2, 0x05),
                                random_case(rng, "tiles_7", 1, 2, 0x80),
                                random_case(rng, "tiles_mixed", 3, 1, 0x5A),
                                random_case(rng, "tiles_none", 2, 1, 0x00),
                                random_case(rng, "tiles_latency", 1, 1, 0xFF)])

    # collisions: two images of one shape, two of a longer one with three groups for a full queue
    rng = random.Random(1006)
    write_cases(path("errors"), [random_case(rng, "errors_first", 2, 1),
                                 random_case(rng, "errors_second", 2, 1),
                                 random_case(rng, "errors_long", 8, 3),
                                 random_case(rng, "errors_short", 1, 1),
                                 random_case(rng, "errors_older", 8, 1)])

    # resets: the reset value of CONFIG (32 K-blocks, one group), then tile subsets
    rng = random.Random(1007)
    write_cases(path("reset"), [random_case(rng, "reset_default", 32, 1),
                                random_case(rng, "reset_half", 3, 2, 0x0F),
                                random_case(rng, "reset_full", 3, 2, 0xFF),
                                random_case(rng, "reset_mixed", 2, 2, 0x5A)])

    # resets during the broadcast, on tile masks that leave a disabled tile beside an enabled one
    rng = random.Random(1009)
    write_cases(path("reset_slot"), [random_case(rng, f"reset_slot_{mask:02x}", 2, 3, mask)
                                     for mask in (0x01, 0xE9, 0x16)])

    # after BIST
    rng = random.Random(1008)
    write_cases(path("bist"), [random_case(rng, "bist", 2, 1)])
    return 0


if __name__ == "__main__":
    sys.exit(main())
