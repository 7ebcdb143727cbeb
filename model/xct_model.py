# UPWIND-XCT reference model
import argparse
import sys
import time
from dataclasses import dataclass, field

MVX_MIN, MVX_MAX = -8192, 8191
MVY_MIN, MVY_MAX = -4096, 4095
COST_MAX = 262143
RATIO_MIN, RATIO_MAX = 32, 96
WHOLE_RATIOS = (32, 48, 64, 80, 96)
RUNGS = 4

KIND_PICTURE, KIND_CTU, KIND_PU, KIND_RESERVED = 0, 1, 2, 3

# register map
REG_CTRL = 0x000
REG_STATUS = 0x004
REG_IRQ_STATUS = 0x008
REG_IRQ_ENABLE = 0x00C
REG_COMMIT = 0x010
REG_SNAPSHOT = 0x014
REG_SOURCE_SIZE = 0x030
RUNG_STRIDE = 0x80
REG_RUNG_GEOMETRY = 0x100
REG_RUNG_SCALE = 0x104
REG_RUNG_COST = 0x108
REG_RUNG_REF0 = 0x140
REG_RUNG_REF1 = 0x160

# stimulus operations
OP_END, OP_BEAT, OP_APB, OP_SYNC = 0, 1, 2, 3

INTRA_LIST = (0, 0, 0, 0)
INTRA_RECORD = (INTRA_LIST, INTRA_LIST)


# tables

@dataclass
class Rung:
    enable: bool = False
    cols: int = 0
    rows: int = 0
    ratio_x: int = 64
    ratio_y: int = 64
    scale_x: int = 64
    scale_y: int = 64
    lam: int = 0
    mvy_limit: int = 0
    refs0: list = field(default_factory=lambda: [(64, 0)] * 16)
    refs1: list = field(default_factory=lambda: [(64, 0)] * 16)


@dataclass
class Tables:
    width: int = 0
    height: int = 0
    rungs: list = field(default_factory=lambda: [Rung() for _ in range(RUNGS)])


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_ratios(tables):
    for index, rung in enumerate(tables.rungs):
        if not rung.enable:
            continue
        for ratio in (rung.ratio_x, rung.ratio_y):
            if not RATIO_MIN <= ratio <= RATIO_MAX:
                raise ValueError(f"rung {index}: inverse ratio {ratio} outside {RATIO_MIN} to {RATIO_MAX}")


def commit_refusals(tables):
    # Return (rung, MB row) pairs whose footprint reaches into a third CTU row.
    refusals = []
    for index, rung in enumerate(tables.rungs):
        if not rung.enable:
            continue
        for row in range(rung.rows):
            if (row * rung.ratio_y) % 64 + rung.ratio_y > 128:
                refusals.append((index, row))
    return refusals


def ratio_refusals(tables):
    # Return the enabled rungs whose inverse ratio is not a whole ratio from 2 to 6
    return [index for index, rung in enumerate(tables.rungs)
            if rung.enable and (rung.ratio_x not in WHOLE_RATIOS or rung.ratio_y not in WHOLE_RATIOS)]


def commit_passes(tables):
    return not commit_refusals(tables) and not ratio_refusals(tables)


def ref_word(entries, pair):
    words = []
    for index in (2 * pair, 2 * pair + 1):
        poc, target = entries[index]
        words.append((poc & 0xFF) | (target & 0xF) << 8)
    return words[0] | words[1] << 16


def table_writes(tables):
    # Return the APB writes (address, data) that load a whole shadow set.
    check_ratios(tables)
    writes = [(REG_SOURCE_SIZE, (tables.width & 0xFFF) | (tables.height & 0xFFF) << 16)]
    for index, rung in enumerate(tables.rungs):
        base = index * RUNG_STRIDE
        geometry = ((rung.cols & 0x7F) | (rung.rows & 0x7F) << 8 | int(rung.enable) << 15
                    | (rung.ratio_x & 0x7F) << 16 | (rung.ratio_y & 0x7F) << 24)
        writes.append((REG_RUNG_GEOMETRY + base, geometry))
        if not rung.enable:
            continue
        writes.append((REG_RUNG_SCALE + base, (rung.scale_x & 0x1FF) | (rung.scale_y & 0x1FF) << 16))
        writes.append((REG_RUNG_COST + base, (rung.lam & 0xFF) | (rung.mvy_limit & 0xFFF) << 8))
        for pair in range(8):
            writes.append((REG_RUNG_REF0 + base + 4 * pair, ref_word(rung.refs0, pair)))
        for pair in range(8):
            writes.append((REG_RUNG_REF1 + base + 4 * pair, ref_word(rung.refs1, pair)))
    return writes


def commit_write():
    return (REG_COMMIT, 1)


def decode_tables(registers):
    # Build a table set from the shadow register words.
    tables = Tables()
    size = registers.get(REG_SOURCE_SIZE, 0)
    tables.width = size & 0xFFF
    tables.height = (size >> 16) & 0xFFF
    for index, rung in enumerate(tables.rungs):
        base = index * RUNG_STRIDE
        geometry = registers.get(REG_RUNG_GEOMETRY + base, 0)
        scale = registers.get(REG_RUNG_SCALE + base, 0)
        cost = registers.get(REG_RUNG_COST + base, 0)
        rung.cols = geometry & 0x7F
        rung.rows = (geometry >> 8) & 0x7F
        rung.enable = bool(geometry >> 15 & 1)
        rung.ratio_x = (geometry >> 16) & 0x7F
        rung.ratio_y = (geometry >> 24) & 0x7F
        rung.scale_x = scale & 0x1FF
        rung.scale_y = (scale >> 16) & 0x1FF
        rung.lam = cost & 0xFF
        rung.mvy_limit = (cost >> 8) & 0xFFF
        for attribute, offset in (("refs0", REG_RUNG_REF0), ("refs1", REG_RUNG_REF1)):
            entries = []
            for pair in range(8):
                word = registers.get(offset + base + 4 * pair, 0)
                for half in (word & 0xFFFF, word >> 16):
                    entries.append((signed(half & 0xFF, 8), (half >> 8) & 0xF))
            setattr(rung, attribute, entries)
    return tables


# beats

def picture_beat(poc):
    return KIND_PICTURE << 126 | (poc & 0xFFFFFFFF)


def ctu_beat(col, row):
    return KIND_CTU << 126 | (row & 0x3F) << 8 | (col & 0x3F)


def reserved_beat(payload=0):
    return KIND_RESERVED << 126 | (payload & ((1 << 126) - 1))


def pu_beat(x, y, width, height, list0=None, list1=None):
    # Encode a PU from its rectangle in luma samples inside the CTU.
    # A list is None when unused, else (ref, mvx, mvy); vectors are wrapped to 16 bits.
    return pu_beat_raw(x // 4, y // 4, width // 4 - 1, height // 4 - 1, list0, list1)


def pu_beat_raw(x4, y4, w4, h4, list0=None, list1=None):
    data = KIND_PU << 126 | (x4 & 0xF) << 122 | (y4 & 0xF) << 118 | (w4 & 0xF) << 114 | (h4 & 0xF) << 110
    if list0 is not None:
        ref, mvx, mvy = list0
        data |= 1 << 109 | (ref & 0xF) << 105 | (mvx & 0xFFFF) << 80 | (mvy & 0xFFFF) << 64
    if list1 is not None:
        ref, mvx, mvy = list1
        data |= 1 << 104 | (ref & 0xF) << 100 | (mvx & 0xFFFF) << 48 | (mvy & 0xFFFF) << 32
    return data


def beat_kind(data):
    return (data >> 126) & 3


# arithmetic

def round_div(numerator, denominator):
    # Round to nearest with halves away from zero.
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -magnitude if numerator < 0 else magnitude


def scale_vector(mean, scale, poc):
    return round_div(mean * scale * poc, 16384)


def exp_golomb_bits(d):
    return 1 if d == 0 else 2 * abs(d).bit_length() + 1


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def median3(a, b, c):
    return max(min(a, b), min(max(a, b), c))


def axis_weights(low, high, last):
    # Return (record index, overlap) for the span [low, high); record `last` reaches to infinity.
    weights = []
    index = min(low >> 3, last)
    while True:
        start = max(low, 8 * index)
        end = high if index == last else min(high, 8 * index + 8)
        if end > start:
            weights.append((index, end - start))
        if index == last or 8 * index + 8 >= high:
            return weights
        index += 1


# input unit

class InputUnit:
    def __init__(self):
        self.open = False
        self.saturated = 0
        self.malformed = 0
        self.record_field = None
        self.width = 0
        self.height = 0
        self.ctu_cols = 0
        self.ctu_rows = 0
        self.ctu_next = 0
        self.ctu = None

    def start(self, width, height):
        self.open = True
        self.width = width
        self.height = height
        self.record_field = [[INTRA_RECORD] * (width // 8) for _ in range(height // 8)]
        self.ctu_cols = (width + 63) // 64
        self.ctu_rows = (height + 63) // 64
        self.ctu_next = 0
        self.ctu = None

    def take(self, data, last):
        # Take one non-picture beat of the open picture.
        kind = beat_kind(data)
        if kind == KIND_RESERVED or not self.open:
            self.malformed += 1
        elif kind == KIND_CTU:
            self.take_ctu(data)
        elif kind == KIND_PU:
            self.take_pu(data)
        else:
            self.malformed += 1

    def take_ctu(self, data):
        col = data & 0x3F
        row = (data >> 8) & 0x3F
        expected = self.ctu_next
        self.ctu_next += 1
        inside = expected < self.ctu_cols * self.ctu_rows
        if inside:
            expected_col, expected_row = expected % self.ctu_cols, expected // self.ctu_cols
        else:
            expected_col, expected_row = None, None
        if (col, row) != (expected_col, expected_row):
            self.malformed += 1
        self.ctu = (expected_col, expected_row) if inside else None

    def saturate(self, value, low, high):
        if value < low or value > high:
            self.saturated += 1
            return clamp(value, low, high)
        return value

    def take_pu(self, data):
        x4 = (data >> 122) & 0xF
        y4 = (data >> 118) & 0xF
        w4 = ((data >> 114) & 0xF) + 1
        h4 = ((data >> 110) & 0xF) + 1
        if x4 + w4 > 16 or y4 + h4 > 16 or self.ctu_next == 0:
            self.malformed += 1
            return

        # decode and saturate both lists
        lists = []
        for use_bit, ref_shift, x_shift, y_shift in ((109, 105, 80, 64), (104, 100, 48, 32)):
            used = (data >> use_bit) & 1
            ref = (data >> ref_shift) & 0xF
            mvx = signed(data >> x_shift, 16)
            mvy = signed(data >> y_shift, 16)
            if used:
                mvx = self.saturate(mvx, MVX_MIN, MVX_MAX)
                mvy = self.saturate(mvy, MVY_MIN, MVY_MAX)
            else:
                mvx = clamp(mvx, MVX_MIN, MVX_MAX)
                mvy = clamp(mvy, MVY_MIN, MVY_MAX)
            lists.append((used, ref, mvx, mvy))
        record = (lists[0], lists[1])
        if self.ctu is None:
            return

        # write every 8x8 block whose centre the PU covers
        ctu_col, ctu_row = self.ctu
        record_cols = self.width // 8
        record_rows = self.height // 8
        for block_y in range(8):
            if not y4 <= 2 * block_y + 1 < y4 + h4:
                continue
            row = 8 * ctu_row + block_y
            if row >= record_rows:
                break
            line = self.record_field[row]
            for block_x in range(8):
                if x4 <= 2 * block_x + 1 < x4 + w4:
                    col = 8 * ctu_col + block_x
                    if col < record_cols:
                        line[col] = record

    def end(self):
        self.open = False
        return self.record_field


# macroblock evaluation

PARTITION_16x16 = ((0, 0, 4, 4),)
PARTITION_16x8 = ((0, 0, 4, 2), (0, 2, 4, 2))
PARTITION_8x16 = ((0, 0, 2, 4), (2, 0, 2, 4))


def sub_partitions(block):
    kx, ky = 2 * (block % 2), 2 * (block // 2)
    return (
        ((kx, ky, 2, 2),),
        ((kx, ky, 2, 1), (kx, ky + 1, 2, 1)),
        ((kx, ky, 1, 2), (kx + 1, ky, 1, 2)),
        ((kx, ky, 1, 1), (kx + 1, ky, 1, 1), (kx, ky + 1, 1, 1), (kx + 1, ky + 1, 1, 1)),
    )


BLOCK_MEMBERS = ((0, 1, 4, 5), (2, 3, 6, 7), (8, 9, 12, 13), (10, 11, 14, 15))


def block_of(x, y):
    return (y // 2) * 2 + x // 2


class MacroblockEval:
    # mapped[L][b]: mapped vector of 4x4 block b, or None when its 8x8 block does not use L.
    # left[L][y]: final vector at (-1, y) or None. top[L][x + 1]: final vector at (x, -1) or None.
    def __init__(self, mapped, use, source_ref, left, top, lam):
        self.mapped = mapped
        self.use = use
        self.source_ref = source_ref
        self.left = left
        self.top = top
        self.lam = lam

    def vector_at(self, lst, x, y):
        if 0 <= x <= 3 and 0 <= y <= 3:
            return self.mapped[lst][4 * y + x]
        if x == -1 and 0 <= y <= 3:
            return self.left[lst][y]
        if y == -1 and -1 <= x <= 4:
            return self.top[lst][x + 1]
        return None

    def candidates(self, lst, px, py, pw, ph):
        # Return the candidate list and the predictor of one partition.
        a = self.vector_at(lst, px - 1, py)
        b = self.vector_at(lst, px, py - 1)
        c = self.vector_at(lst, px + pw, py - 1)
        if c is None:
            c = self.vector_at(lst, px - 1, py - 1)
        own = self.vector_at(lst, px, py)
        found = [v for v in (own, a, b, c) if v is not None]
        a, b, c = (v if v is not None else (0, 0) for v in (a, b, c))
        predictor = (median3(a[0], b[0], c[0]), median3(a[1], b[1], c[1]))
        return found, predictor

    def score_list(self, lst, px, py, pw, ph):
        found, predictor = self.candidates(lst, px, py, pw, ph)
        blocks = [self.mapped[lst][4 * y + x] for y in range(py, py + ph) for x in range(px, px + pw)]
        best_cost, best_vector = None, None
        for vx, vy in found:
            cost = self.lam * (exp_golomb_bits(vx - predictor[0]) + exp_golomb_bits(vy - predictor[1]))
            for mx, my in blocks:
                cost += abs(vx - mx) + abs(vy - my)
            cost = min(cost, COST_MAX)
            if best_cost is None or cost < best_cost:
                best_cost, best_vector = cost, (vx, vy)
        return best_cost, best_vector

    def score_partition(self, partition):
        px, py, pw, ph = partition
        use = self.use[block_of(px, py)]
        cost = 0
        vectors = [None, None]
        for lst in (0, 1):
            if use >> lst & 1:
                list_cost, vectors[lst] = self.score_list(lst, px, py, pw, ph)
                cost = min(cost + list_cost, COST_MAX)
        return cost, vectors

    def score_group(self, partitions):
        cost = 0
        chosen = []
        for partition in partitions:
            part_cost, vectors = self.score_partition(partition)
            cost = min(cost + part_cost, COST_MAX)
            chosen.append((partition, vectors))
        return cost, chosen

    def same(self, blocks):
        first = blocks[0]
        return all(self.use[k] == self.use[first] and self.source_ref[k] == self.source_ref[first]
                   for k in blocks[1:])

    def decide(self):
        # Return (mb_type, sub_types, cost, final vectors per list and 4x4 block).
        sub_types = []
        sub_cost = 0
        sub_chosen = []
        for block in range(4):
            best = None
            for sub_type, group in enumerate(sub_partitions(block)):
                cost, chosen = self.score_group(group)
                if best is None or cost < best[0]:
                    best = (cost, sub_type, chosen)
            sub_types.append(best[1])
            sub_cost = min(sub_cost + best[0], COST_MAX)
            sub_chosen.extend(best[2])

        options = []
        if self.same((0, 1, 2, 3)):
            options.append((0, PARTITION_16x16))
        if self.same((0, 1)) and self.same((2, 3)):
            options.append((1, PARTITION_16x8))
        if self.same((0, 2)) and self.same((1, 3)):
            options.append((2, PARTITION_8x16))
        best = None
        for mb_type, group in options:
            cost, chosen = self.score_group(group)
            if best is None or cost < best[0]:
                best = (cost, mb_type, chosen)
        if best is None or sub_cost < best[0]:
            best = (sub_cost, 3, sub_chosen)
        cost, mb_type, chosen = best
        if mb_type != 3:
            sub_types = [0, 0, 0, 0]

        final = [[None] * 16, [None] * 16]
        for (px, py, pw, ph), vectors in chosen:
            for lst in (0, 1):
                if vectors[lst] is None:
                    continue
                for y in range(py, py + ph):
                    for x in range(px, px + pw):
                        final[lst][4 * y + x] = vectors[lst]
        return mb_type, sub_types, cost, final


# records

def pack_record(mb_x, mb_y, rung, parity, intra, mb_type=0, sub_types=(0, 0, 0, 0),
                use=(0, 0, 0, 0), refs=((0, 0),) * 4, cost=0, final=None):
    value = (mb_x & 0x7F) | (mb_y & 0x7F) << 8 | (rung & 3) << 16 | (parity & 1) << 18 | int(intra) << 19
    value |= (mb_type & 3) << 20
    for block in range(4):
        value |= (sub_types[block] & 3) << (22 + 2 * block)
        value |= (use[block] & 3) << (30 + 2 * block)
        for lst in (0, 1):
            value |= (refs[block][lst] & 0xF) << (38 + 4 * (2 * block + lst))
    value |= (cost & 0x3FFFF) << 70
    if final is not None:
        for b in range(16):
            base = 128 + 54 * b
            for lst, shift in ((0, 0), (1, 27)):
                vector = final[lst][b]
                if vector is not None:
                    value |= ((vector[0] & 0x3FFF) | (vector[1] & 0x1FFF) << 14) << (base + shift)
    return value


def unpack_record(value):
    record = {
        "mb_x": value & 0x7F,
        "mb_y": (value >> 8) & 0x7F,
        "rung": (value >> 16) & 3,
        "parity": (value >> 18) & 1,
        "intra": (value >> 19) & 1,
        "mb_type": (value >> 20) & 3,
        "sub_types": [(value >> (22 + 2 * k)) & 3 for k in range(4)],
        "use": [(value >> (30 + 2 * k)) & 3 for k in range(4)],
        "refs": [[(value >> (38 + 4 * (2 * k + lst))) & 0xF for lst in (0, 1)] for k in range(4)],
        "cost": (value >> 70) & 0x3FFFF,
        "mv": [],
    }
    for b in range(16):
        word = value >> (128 + 54 * b)
        record["mv"].append((
            (signed(word, 14), signed(word >> 14, 13)),
            (signed(word >> 27, 14), signed(word >> 41, 13)),
        ))
    return record


# translation

def translate_rung(record_field, width, height, rung_index, rung, parity):
    # Return (mb_y, mb_x, record) for every macroblock of one rung, in raster order.
    last_x = width // 8 - 1
    last_y = height // 8 - 1
    cols, rows = rung.cols, rung.rows
    col_weights = [axis_weights((4 * c * rung.ratio_x) >> 4, ((4 * c + 4) * rung.ratio_x) >> 4, last_x)
                   for c in range(4 * cols)]
    row_weights = [axis_weights((4 * r * rung.ratio_y) >> 4, ((4 * r + 4) * rung.ratio_y) >> 4, last_y)
                   for r in range(4 * rows)]
    tables = (rung.refs0, rung.refs1)
    limit = rung.mvy_limit
    out = []
    above = None
    for mb_y in range(rows):
        line = [[None] * (4 * cols), [None] * (4 * cols)]
        left_final = None
        left_use = None
        for mb_x in range(cols):
            # sum the lanes of the sixteen 4x4 blocks
            area = [[0, 0] for _ in range(16)]
            sum_x = [[0, 0] for _ in range(16)]
            sum_y = [[0, 0] for _ in range(16)]
            total = [0] * 16
            smallest = [[16, 16] for _ in range(16)]
            for b in range(16):
                bx, by = b % 4, b // 4
                a, sx, sy, low = area[b], sum_x[b], sum_y[b], smallest[b]
                t = 0
                columns = col_weights[4 * mb_x + bx]
                for record_y, weight_y in row_weights[4 * mb_y + by]:
                    record_line = record_field[record_y]
                    for record_x, weight_x in columns:
                        weight = weight_x * weight_y
                        t += weight
                        for lst, motion in enumerate(record_line[record_x]):
                            if motion[0]:
                                a[lst] += weight
                                sx[lst] += weight * motion[2]
                                sy[lst] += weight * motion[3]
                                if motion[1] < low[lst]:
                                    low[lst] = motion[1]
                total[b] = t

            # decide list use and source reference per 8x8 block
            use = [0] * 4
            source_ref = [[None, None] for _ in range(4)]
            area8 = [[0, 0] for _ in range(4)]
            sum8 = [[(0, 0), (0, 0)] for _ in range(4)]
            for k in range(4):
                t8 = sum(total[b] for b in BLOCK_MEMBERS[k])
                for lst in (0, 1):
                    a8 = sum(area[b][lst] for b in BLOCK_MEMBERS[k])
                    area8[k][lst] = a8
                    sum8[k][lst] = (sum(sum_x[b][lst] for b in BLOCK_MEMBERS[k]), sum(sum_y[b][lst] for b in BLOCK_MEMBERS[k]))
                    if 2 * a8 >= t8:
                        use[k] |= 1 << lst
                        source_ref[k][lst] = min(smallest[b][lst] for b in BLOCK_MEMBERS[k])

            if not any(use):
                out.append((mb_y, mb_x, pack_record(mb_x, mb_y, rung_index, parity, True)))
                left_final = [[None] * 16, [None] * 16]
                left_use = use
                continue

            # map the vectors of every used list
            mapped = [[None] * 16, [None] * 16]
            for k in range(4):
                if use[k] == 0:
                    use[k] = 1
                    source_ref[k][0] = 0
                    for b in BLOCK_MEMBERS[k]:
                        mapped[0][b] = (0, 0)
                    continue
                for lst in (0, 1):
                    if not use[k] >> lst & 1:
                        continue
                    poc = tables[lst][source_ref[k][lst]][0]
                    for b in BLOCK_MEMBERS[k]:
                        if area[b][lst] > 0:
                            mean_x = round_div(sum_x[b][lst], area[b][lst])
                            mean_y = round_div(sum_y[b][lst], area[b][lst])
                        else:
                            mean_x = round_div(sum8[k][lst][0], area8[k][lst])
                            mean_y = round_div(sum8[k][lst][1], area8[k][lst])
                        vx = scale_vector(mean_x, rung.scale_x, poc)
                        vy = scale_vector(mean_y, rung.scale_y, poc)
                        tx = 16 * mb_x + 4 * (b % 4)
                        ty = 16 * mb_y + 4 * (b // 4)
                        vx = clamp(vx, max(MVX_MIN, -4 * (tx + 16)), min(MVX_MAX, 4 * (16 * cols + 12 - tx)))
                        vy = clamp(vy, max(-limit, -4 * (ty + 16)), min(limit, 4 * (16 * rows + 12 - ty)))
                        mapped[lst][b] = (vx, vy)

            # gather the neighbors
            left = [[None] * 4, [None] * 4]
            if mb_x > 0:
                for lst in (0, 1):
                    for y in range(4):
                        if left_use[block_of(3, y)] >> lst & 1:
                            left[lst][y] = left_final[lst][4 * y + 3]
            top = [[None] * 6, [None] * 6]
            if mb_y > 0:
                for lst in (0, 1):
                    for x in range(-1, 5):
                        column = 4 * mb_x + x
                        if 0 <= column < 4 * cols:
                            top[lst][x + 1] = above[lst][column]

            evaluator = MacroblockEval(mapped, use, source_ref, left, top, rung.lam)
            mb_type, sub_types, cost, final = evaluator.decide()

            refs = [[0, 0] for _ in range(4)]
            for k in range(4):
                for lst in (0, 1):
                    if use[k] >> lst & 1:
                        refs[k][lst] = tables[lst][source_ref[k][lst]][1]
            out.append((mb_y, mb_x, pack_record(mb_x, mb_y, rung_index, parity, False, mb_type, sub_types,
                                                use, refs, cost, final)))

            # keep the right column and bottom row for the neighbors
            left_final = final
            left_use = use
            for x in range(4):
                for lst in (0, 1):
                    if use[block_of(x, 3)] >> lst & 1:
                        line[lst][4 * mb_x + x] = final[lst][12 + x]
        above = line
    return out


def translate_picture(record_field, tables, parity):
    # Return (rung, mb_y, mb_x, record) for every enabled rung in rung order.
    check_ratios(tables)
    if ratio_refusals(tables):
        raise ValueError(f"rungs {ratio_refusals(tables)}: inverse ratios must be one of {WHOLE_RATIOS}")
    out = []
    for index, rung in enumerate(tables.rungs):
        if rung.enable:
            for mb_y, mb_x, value in translate_rung(record_field, tables.width, tables.height, index, rung, parity):
                out.append((index, mb_y, mb_x, value))
    return out


# core

class Core:
    def __init__(self):
        self.registers = {}
        self.enable = False
        self.pending = None
        self.refused_commits = 0
        self.refused_writes = 0
        self.input = InputUnit()
        self.tables = None
        self.pictures = 0
        self.records = []

    def apb_write(self, address, data):
        address &= 0xFFC
        if address == REG_CTRL:
            self.enable = bool(data & 1)
        elif address == REG_COMMIT:
            if not data & 1:
                return
            if self.pending is not None:
                self.refused_writes += 1
                return
            tables = decode_tables(self.registers)
            if commit_passes(tables):
                self.pending = tables
            else:
                self.refused_commits += 1
        elif address == REG_SOURCE_SIZE or 0x100 <= address < 0x300:
            if self.pending is not None:
                self.refused_writes += 1
            else:
                self.registers[address] = data & 0xFFFFFFFF

    def beat(self, data, last):
        if not self.enable:
            raise RuntimeError("beat sent while CTRL enable is clear")
        if beat_kind(data) == KIND_PICTURE:
            if not self.input.open:
                if self.pending is None:
                    raise RuntimeError("picture beat without a pending commit would stall the input")
                self.tables, self.pending = self.pending, None
                self.input.start(self.tables.width, self.tables.height)
            else:
                self.input.malformed += 1
        else:
            self.input.take(data, last)
        if last and self.input.open:
            self.finish_picture()

    def finish_picture(self):
        record_field = self.input.end()
        parity = self.pictures & 1
        for rung, mb_y, mb_x, value in translate_picture(record_field, self.tables, parity):
            self.records.append((self.pictures, rung, mb_y, mb_x, value))
        self.pictures += 1

    def run(self, commands):
        for command in commands:
            op = command[0]
            if op == OP_BEAT:
                self.beat(command[1], command[2])
            elif op == OP_APB:
                self.apb_write(command[1], command[2])
            elif op == OP_END:
                break
        return self.records


# stimulus and expectation files

def stim_line(command):
    op = command[0]
    if op == OP_BEAT:
        value = OP_BEAT << 136 | int(bool(command[2])) << 128 | command[1]
    elif op == OP_APB:
        value = OP_APB << 136 | (command[1] & 0xFFF) << 32 | (command[2] & 0xFFFFFFFF)
    else:
        value = op << 136
    return f"{value:035x}"


def parse_stim_line(text):
    value = int(text, 16)
    op = value >> 136
    if op == OP_BEAT:
        return (OP_BEAT, value & ((1 << 128) - 1), (value >> 128) & 1)
    if op == OP_APB:
        return (OP_APB, (value >> 32) & 0xFFF, value & 0xFFFFFFFF)
    return (op,)


def read_stim(path):
    with open(path) as handle:
        return [parse_stim_line(line.strip()) for line in handle if line.strip() and not line.startswith("//")]


def record_line(value):
    return f"{value:0256x}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the UPWIND-XCT model on a stimulus file.")
    parser.add_argument("stim", help="stimulus file (.stim.hex)")
    parser.add_argument("-o", "--output", help="write the expected records here")
    parser.add_argument("-c", "--compare", help="compare with an expectation file (.expect.hex)")
    args = parser.parse_args(argv)

    start = time.time()
    commands = read_stim(args.stim)
    core = Core()
    records = core.run(commands)
    lines = [record_line(value) for *_, value in records]
    print(f"{args.stim}: {len(commands)} commands, {core.pictures} pictures, {len(records)} records, "
          f"{core.input.saturated} saturated, {core.input.malformed} malformed, "
          f"{core.refused_commits} refused commits, {time.time() - start:.1f} s")

    if args.output:
        with open(args.output, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    if args.compare:
        with open(args.compare) as handle:
            expected = [line.strip() for line in handle if line.strip()]
        mismatches = sum(1 for got, want in zip(lines, expected) if got != want)
        mismatches += abs(len(lines) - len(expected))
        print(f"{args.compare}: {len(expected)} records, {mismatches} mismatches")
        return 1 if mismatches else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
