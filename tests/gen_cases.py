# UPWIND-XCT test case generator
import argparse
import os
import random
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import xct_model as xm  # noqa: E402

STANDARD_RATIOS = (32, 48, 64, 96)
STANDARD_LIMITS = (2047, 2047, 2047, 1023)


# tables

def software_scale(ratio):
    return (2 * 4096 + ratio) // (2 * ratio)


def make_rung(width, height, ratio_x, ratio_y, lam, mvy_limit, refs0, refs1, cols=None, rows=None):
    return xm.Rung(
        enable=True,
        cols=cols if cols is not None else -(-width // ratio_x),
        rows=rows if rows is not None else -(-height // ratio_y),
        ratio_x=ratio_x,
        ratio_y=ratio_y,
        scale_x=software_scale(ratio_x),
        scale_y=software_scale(ratio_y),
        lam=lam,
        mvy_limit=mvy_limit,
        refs0=pad_refs(refs0),
        refs1=pad_refs(refs1),
    )


def pad_refs(entries):
    entries = list(entries)
    return entries + [(64, index % 16) for index in range(len(entries), 16)]


def identity_refs(count=4):
    return [(64, index) for index in range(count)]


def standard_tables(width, height, lams=(6, 5, 4, 3), refs0=None, refs1=None, enabled=(0, 1, 2, 3)):
    tables = xm.Tables(width=width, height=height)
    for index, ratio in enumerate(STANDARD_RATIOS):
        if index in enabled:
            tables.rungs[index] = make_rung(width, height, ratio, ratio, lams[index], STANDARD_LIMITS[index],
                                            refs0 or identity_refs(), refs1 or identity_refs())
    return tables


def spread_refs(rng):
    # All 16 entries, their targets a permutation of 0 to 15, so that every target bit is set in half of them.
    targets = rng.sample(range(16), 16)
    return [(rng.choice((64, 32, 48, 96, 128, 21, -64)), target) for target in targets]


def random_refs(rng, count, negative=False):
    entries = []
    for _ in range(count):
        poc = rng.choice((64, 64, 32, 48, 96, 128, 21, 43))
        if negative and rng.random() < 0.4:
            poc = -rng.choice((64, 32, 96, 128))
        entries.append((max(-128, min(127, poc)), rng.randrange(4)))
    return entries


# motion

class MotionField:
    def __init__(self, rng, width, height, amplitude):
        self.rng = rng
        self.pan = (rng.uniform(-amplitude, amplitude), rng.uniform(-amplitude / 2, amplitude / 2))
        self.zoom = rng.uniform(-0.01, 0.01)
        self.centre = (width / 2, height / 2)
        self.objects = []
        for _ in range(max(2, width * height // 400000)):
            self.objects.append((rng.uniform(0, width), rng.uniform(0, height), rng.uniform(60, 400),
                                 rng.uniform(-amplitude, amplitude), rng.uniform(-amplitude / 2, amplitude / 2)))

    def vector(self, x, y, ref, backward, noise):
        vx = self.pan[0] + self.zoom * (x - self.centre[0]) * 4
        vy = self.pan[1] + self.zoom * (y - self.centre[1]) * 4
        for ox, oy, radius, mx, my in self.objects:
            if (x - ox) ** 2 + (y - oy) ** 2 < radius * radius:
                vx, vy = mx, my
        distance = (ref + 1) * (-0.8 if backward else 1.0)
        vx = vx * distance + self.rng.randint(-noise, noise)
        vy = vy * distance + self.rng.randint(-noise, noise)
        return int(round(vx)), int(round(vy))


# coding trees

def split_shapes(size):
    half, quarter = size // 2, size // 4
    shapes = [
        ((0, 0, size, size),),
        ((0, 0, size, half), (0, half, size, half)),
        ((0, 0, half, size), (half, 0, half, size)),
    ]
    if size >= 16:
        shapes += [
            ((0, 0, size, quarter), (0, quarter, size, size - quarter)),
            ((0, 0, size, size - quarter), (0, size - quarter, size, quarter)),
            ((0, 0, quarter, size), (quarter, 0, size - quarter, size)),
            ((0, 0, size - quarter, size), (size - quarter, 0, quarter, size)),
        ]
    return shapes


class TreeMaker:
    def __init__(self, rng, motion, split=(0.6, 0.45, 0.35), intra=0.05, bi=0.4, backward=0.15,
                 noise=3, refs0=(60, 25, 10, 5), refs1=(70, 20, 10), extreme=0.0):
        self.rng = rng
        self.motion = motion
        self.split = {64: split[0], 32: split[1], 16: split[2]}
        self.intra = intra
        self.bi = bi
        self.backward = backward
        self.noise = noise
        self.refs0 = refs0
        self.refs1 = refs1
        self.extreme = extreme

    def pick_ref(self, weights):
        return self.rng.choices(range(len(weights)), weights)[0]

    def extreme_vector(self):
        return (self.rng.choice((9000, -9000, 12000, -12000, 32767, -32768, 8191, -8192, 8192, -8193)),
                self.rng.choice((4095, -4096, 4096, -4097, 20000, -20000, 100, 0)))

    def motion_of(self, sample_x, sample_y):
        # Return (list0, list1) for a PU centred at the given sample.
        if self.rng.random() < self.intra:
            return None, None
        roll = self.rng.random()
        lists = [None, None]
        wanted = (0,) if roll >= self.bi + self.backward else (1,) if roll >= self.bi else (0, 1)
        for lst in wanted:
            ref = self.pick_ref(self.refs0 if lst == 0 else self.refs1)
            if self.rng.random() < self.extreme:
                vector = self.extreme_vector()
            else:
                vector = self.motion.vector(sample_x, sample_y, ref, lst == 1, self.noise)
            lists[lst] = (ref, vector[0], vector[1])
        return lists[0], lists[1]

    def coding_unit(self, origin_x, origin_y, x, y, size, out):
        if size > 8 and self.rng.random() < self.split[size]:
            half = size // 2
            for dy in (0, half):
                for dx in (0, half):
                    self.coding_unit(origin_x, origin_y, x + dx, y + dy, half, out)
            return
        if self.rng.random() < self.intra:
            out.append(xm.pu_beat(x, y, size, size))
            return
        shapes = split_shapes(size)
        weights = [6, 2, 2] + [1] * (len(shapes) - 3)
        shape = self.rng.choices(shapes, weights)[0]
        for px, py, width, height in shape:
            list0, list1 = self.motion_of(origin_x + x + px + width / 2, origin_y + y + py + height / 2)
            out.append(xm.pu_beat(x + px, y + py, width, height, list0, list1))

    def ctu(self, col, row):
        out = []
        self.coding_unit(64 * col, 64 * row, 0, 0, 64, out)
        return out


def picture_beats(maker, width, height, poc, ctu_hook=None):
    # Return the beats of one well-formed picture; ctu_hook may edit each CTU's PU list.
    beats = [xm.picture_beat(poc)]
    ctu_cols, ctu_rows = -(-width // 64), -(-height // 64)
    for row in range(ctu_rows):
        for col in range(ctu_cols):
            pus = maker.ctu(col, row)
            header = xm.ctu_beat(col, row)
            if ctu_hook is not None:
                header, pus = ctu_hook(col, row, header, pus)
            beats.append(header)
            beats.extend(pus)
    return beats


# case assembly

class Picture:
    def __init__(self, tables, beats, lead=0, overlap=True):
        self.tables = tables
        self.beats = beats
        self.lead = lead
        self.overlap = overlap


def table_commands(tables):
    commands = [(xm.OP_APB, address, data) for address, data in xm.table_writes(tables)]
    commands.append((xm.OP_APB, *xm.commit_write()))
    return commands


def beat_commands(beats, last_index):
    return [(xm.OP_BEAT, data, int(index == last_index)) for index, data in beats]


def schedule(pictures, prologue=()):
    # Order table writes, commits, syncs and beats as the testbench applies them.
    # The next picture's tables go out after the sync that follows this picture's picture beat
    # when overlap is set, else after every beat of this picture.
    commands = [(xm.OP_APB, xm.REG_CTRL, 1)]
    commands.extend(prologue)
    commands.extend(table_commands(pictures[0].tables))
    for index, picture in enumerate(pictures):
        numbered = list(enumerate(picture.beats))
        last_index = len(picture.beats) - 1
        head = numbered[:picture.lead + 1]
        tail = numbered[picture.lead + 1:]
        following = pictures[index + 1] if index + 1 < len(pictures) else None
        commands.extend(beat_commands(head, last_index))
        if following is not None and picture.overlap:
            commands.append((xm.OP_SYNC,))
            commands.extend(table_commands(following.tables))
            commands.extend(beat_commands(tail, last_index))
        else:
            commands.extend(beat_commands(tail, last_index))
            if following is not None:
                commands.append((xm.OP_SYNC,))
                commands.extend(table_commands(following.tables))
    commands.append((xm.OP_END,))
    return commands


# cases

def case_workload(rng):
    # One 1920x1080 picture with all four rungs: 3,710 records, enough for a steady-state figure and short
    # enough for simulation of the netlists.
    width, height = 1920, 1080
    motion = MotionField(rng, width, height, amplitude=40)
    maker = TreeMaker(rng, motion, split=(0.6, 0.45, 0.35), intra=0.03, noise=3)
    tables = standard_tables(width, height, lams=(6, 5, 4, 4))
    return [Picture(tables, picture_beats(maker, width, height, poc=16))], []


def varied_tables(rng, width, height, choice, negative=False):
    # Return one of a few rung mixes, each of which passes the commit check.
    mixes = (
        ((32, 32), (48, 48), (64, 64), (96, 96)),
        ((48, 32), (64, 64), (80, 64), (96, 80)),
        ((32, 32), (80, 80), (48, 64), (96, 48)),
        ((32, 48), None, (80, 80), (64, 96)),
        (None, (48, 48), None, (96, 96)),
        ((48, 80), (64, 32), (80, 96), (96, 64)),
    )
    tables = xm.Tables(width=width, height=height)
    for index, ratios in enumerate(mixes[choice % len(mixes)]):
        if ratios is None:
            continue
        lam = rng.choice((0, 1, 2, 4, 6, 10, 16, 40))
        limit = rng.choice((2047, 1023, 511, 64, 4095))
        tables.rungs[index] = make_rung(width, height, ratios[0], ratios[1], lam, limit,
                                        random_refs(rng, 4, negative), random_refs(rng, 3, negative))
    assert xm.commit_passes(tables), "rung mix fails the commit check"
    return tables


def case_small(rng):
    sizes = ((512, 288), (512, 288), (384, 256), (640, 352), (512, 288), (256, 128))
    pictures = []
    for number, (width, height) in enumerate(sizes):
        motion = MotionField(rng, width, height, amplitude=rng.choice((8, 24, 60)))
        maker = TreeMaker(rng, motion, split=(0.7, 0.5, 0.4), intra=0.06, noise=rng.choice((1, 3, 8)))
        tables = varied_tables(rng, width, height, number, negative=number >= 4)
        beats = picture_beats(maker, width, height, poc=100 + number)
        pictures.append(Picture(tables, beats, overlap=number % 2 == 0))
    return pictures, []


def case_short(rng):
    # One small picture for the runs that replay their case after every reset. It has all four rungs and
    # three CTU rows, so the input still waits on the window while the first records leave.
    width, height = 320, 192
    motion = MotionField(rng, width, height, amplitude=24)
    maker = TreeMaker(rng, motion, split=(0.7, 0.5, 0.4), intra=0.06, noise=3, refs0=(1,) * 16, refs1=(1,) * 16)
    tables = xm.Tables(width=width, height=height)
    for rung, ratio in enumerate(STANDARD_RATIOS):
        tables.rungs[rung] = make_rung(width, height, ratio, ratio, rng.choice((1, 4, 8)), STANDARD_LIMITS[rung],
                                       spread_refs(rng), spread_refs(rng))
    return [Picture(tables, picture_beats(maker, width, height, poc=200))], []


def case_narrow(rng):
    # One rung a picture, two or three macroblocks wide and four rows high. The vertical ratio of 2 keeps
    # two rows in each CTU row, so a row can follow the row above directly in the lane and wait for it at
    # the wavefront. Small PUs with references over all 16 indices make each rung choose most of its
    # 16 entries, whose targets are a permutation of 0 to 15.
    pictures = []
    for rung, cols in ((0, 2), (1, 3), (2, 2), (3, 3)):
        ratio = STANDARD_RATIOS[rung]
        width, height = cols * ratio, 4 * 32
        motion = MotionField(rng, width, height, amplitude=16)
        maker = TreeMaker(rng, motion, split=(0.9, 0.7, 0.5), intra=0.04, noise=3, refs0=(1,) * 16, refs1=(1,) * 16)
        tables = xm.Tables(width=width, height=height)
        tables.rungs[rung] = make_rung(width, height, ratio, 32, rng.choice((1, 4, 8)), STANDARD_LIMITS[rung],
                                       spread_refs(rng), spread_refs(rng))
        pictures.append(Picture(tables, picture_beats(maker, width, height, poc=300 + rung), overlap=True))
    return pictures, []


def case_edge(rng):
    pictures = []

    # tall narrow picture, saturated vectors and intra regions
    width, height = 512, 2160
    motion = MotionField(rng, width, height, amplitude=80)
    maker = TreeMaker(rng, motion, split=(0.6, 0.45, 0.35), intra=0.12, noise=6, extreme=0.03)
    intra_rows = {5, 6, 33}

    def tall_hook(col, row, header, pus):
        if row in intra_rows:
            return header, [xm.pu_beat(0, 0, 64, 64)]
        return header, pus

    beats = picture_beats(maker, width, height, poc=1, ctu_hook=tall_hook)
    lead = [xm.pu_beat(0, 0, 8, 8, (0, 4, 4)), xm.reserved_beat(), xm.ctu_beat(0, 0)]
    tables = standard_tables(width, height, lams=(4, 4, 2, 2))
    pictures.append(Picture(tables, lead + beats, lead=len(lead), overlap=True))

    # picture not a multiple of 64, malformed beats and overlapping PUs
    width, height = 456, 200
    motion = MotionField(rng, width, height, amplitude=30)
    maker = TreeMaker(rng, motion, split=(0.7, 0.5, 0.4), intra=0.08, noise=4, extreme=0.02)

    def odd_hook(col, row, header, pus):
        pus = list(pus)
        if (col, row) == (2, 0):
            pus.insert(1, xm.reserved_beat(0x1234))
        if (col, row) == (3, 1):
            pus.append(xm.pu_beat_raw(12, 4, 7, 1, (0, 8, 8)))
            pus.append(xm.pu_beat_raw(2, 12, 1, 4, None, (1, -8, 0)))
        if (col, row) == (5, 1):
            header = xm.ctu_beat(6, 1)
        if (col, row) == (1, 2):
            header = xm.ctu_beat(1, 3)
        if (col, row) == (4, 2):
            pus.append(xm.picture_beat(999))
        if (col, row) in ((0, 1), (6, 2), (7, 3)):
            pus.append(xm.pu_beat(8, 8, 32, 16, (1, -20, 12), (0, 16, -4)))
            pus.append(xm.pu_beat(16, 0, 16, 64))
        return header, pus

    tables = varied_tables(rng, width, height, 1)
    beats = picture_beats(maker, width, height, poc=2, ctu_hook=odd_hook)
    pictures.append(Picture(tables, beats, overlap=False))

    # tiny picture whose rungs reach far past its edges
    width, height = 72, 40
    motion = MotionField(rng, width, height, amplitude=200)
    maker = TreeMaker(rng, motion, split=(0.5, 0.5, 0.5), intra=0.1, noise=20, extreme=0.1)
    tables = xm.Tables(width=width, height=height)
    tables.rungs[0] = make_rung(width, height, 32, 32, 3, 4095, random_refs(rng, 4), random_refs(rng, 3))
    tables.rungs[1] = make_rung(width, height, 96, 96, 1, 300, random_refs(rng, 4), random_refs(rng, 3))
    tables.rungs[3] = make_rung(width, height, 48, 80, 0, 2047, random_refs(rng, 4), random_refs(rng, 3),
                                cols=3, rows=2)
    pictures.append(Picture(tables, picture_beats(maker, width, height, poc=3), overlap=True))

    # wide short picture, vectors past the right edge
    width, height = 1920, 128
    motion = MotionField(rng, width, height, amplitude=60)
    motion.pan, motion.zoom, motion.objects = (2000.0, 0.0), 0.0, []
    maker = TreeMaker(rng, motion, split=(0.5, 0.4, 0.3), intra=0.02, bi=0.0, backward=0.0, noise=40)
    tables = standard_tables(width, height, lams=(2, 2, 1, 1))
    pictures.append(Picture(tables, picture_beats(maker, width, height, poc=4), overlap=True))
    return pictures, []


def case_tables(rng):
    width, height = 768, 432
    pictures = []
    first = xm.Tables(width=width, height=height)
    first.rungs[0] = make_rung(width, height, 32, 32, 6, 2047, [(64, 0), (32, 0), (96, 1), (128, 2)],
                               [(64, 0), (64, 0), (48, 1)])
    first.rungs[1] = make_rung(width, height, 48, 48, 5, 2047, [(64, 1), (64, 0), (127, 3), (21, 2)],
                               [(43, 2), (85, 1), (64, 0)])
    first.rungs[2] = make_rung(width, height, 64, 64, 4, 1023, identity_refs(), identity_refs())
    first.rungs[3] = make_rung(width, height, 96, 96, 3, 511, [(64, 0), (64, 0), (64, 0), (64, 0)],
                               [(64, 0), (64, 0), (64, 0)])
    second = xm.Tables(width=width, height=height)
    second.rungs[0] = make_rung(width, height, 48, 48, 12, 4095, [(-64, 3), (-128, 2), (-32, 1), (64, 0)],
                                [(-64, 0), (127, 1), (-96, 2)])
    second.rungs[1] = make_rung(width, height, 80, 80, 2, 255, [(-64, 0), (32, 5), (-21, 9), (96, 15)],
                                [(-128, 7), (-1, 6), (0, 5)])
    second.rungs[3] = make_rung(width, height, 96, 64, 0, 2047, [(0, 0), (-64, 1), (64, 2), (-127, 3)],
                                [(64, 4), (-64, 4), (32, 4)])
    for number, tables in enumerate((first, second)):
        motion = MotionField(rng, width, height, amplitude=30)
        maker = TreeMaker(rng, motion, split=(0.6, 0.5, 0.4), intra=0.04, noise=4)
        pictures.append(Picture(tables, picture_beats(maker, width, height, poc=40 + number), overlap=True))
    return pictures, []


def case_refuse(rng):
    width, height = 512, 288
    refused = standard_tables(width, height)
    refused.rungs[1] = make_rung(width, height, 48, 88, 5, 2047, identity_refs(), identity_refs())
    assert not xm.commit_passes(refused)
    prologue = table_commands(refused) + [(xm.OP_SYNC,)]
    tables = standard_tables(width, height)
    tables.rungs[1] = make_rung(width, height, 48, 80, 5, 2047, identity_refs(), identity_refs())
    motion = MotionField(rng, width, height, amplitude=20)
    maker = TreeMaker(rng, motion)
    return [Picture(tables, picture_beats(maker, width, height, poc=7))], prologue


def case_stall(rng):
    # The first picture runs with the sink stopped. Its rows are 15 macroblocks wide and alternate between two
    # lanes. Lane 0 holds both lanes once its staging has 32 records (rows 0 and 2 and two of row 4), and in that
    # slot lane 1 moves the last macroblock of row 3 out of S0. That frees CTU row 1 of the window, so the input
    # must take every beat of the picture. A staging that holds one record fewer stops the lanes a slot earlier,
    # and the input then stops in CTU row 3. Only the two-lane figure is given.
    width, height = 15 * 32, 256
    motion = MotionField(rng, width, height, amplitude=20)
    maker = TreeMaker(rng, motion, split=(0.6, 0.45, 0.35), intra=0.04, noise=3)
    first = xm.Tables(width=width, height=height)
    first.rungs[0] = make_rung(width, height, 32, 32, 4, STANDARD_LIMITS[0], identity_refs(), identity_refs())
    first_beats = picture_beats(maker, width, height, poc=500)

    # A tall picture of 127 macroblock rows, so bit 6 of the row count is set. Strong downward motion reaches
    # the bottom clip of every row from about row 33 down, and the sink is stopped three times so that the lanes
    # hold about eight rows below each stop. Large coding units keep the input ahead of the lanes. Rows of eight
    # macroblocks let each lane run its row while the other lane's row above is two columns ahead, so both
    # lanes hold a macroblock in S1 in most held slots.
    width, height = 8 * 32, 127 * 32
    motion = MotionField(rng, width, height, amplitude=20)
    motion.pan, motion.zoom = (rng.uniform(-200, 200), rng.uniform(3400, 3800)), 0.0
    motion.objects = [(rng.uniform(0, width), rng.uniform(800, 3200), 300, 100, 3900) for _ in range(2)]
    maker = TreeMaker(rng, motion, split=(0.3, 0.2, 0.0), intra=0.02, bi=0.0, backward=0.0, noise=60, refs0=(1,))
    second = xm.Tables(width=width, height=height)
    second.rungs[0] = make_rung(width, height, 32, 32, 2, STANDARD_LIMITS[0], identity_refs(), identity_refs())
    pictures = [Picture(first, first_beats, overlap=True),
                Picture(second, picture_beats(maker, width, height, poc=501), overlap=True)]
    extra = {"stall_beats_lanes_2": len(first_beats), "stall_records": first.rungs[0].cols * first.rungs[0].rows}
    for number, row in enumerate((28, 44, 100)):
        extra[f"hold_{number + 1}"] = row * second.rungs[0].cols
    return pictures, [], extra


def case_cost(rng):
    # One 1080p rung of 127 x 127 macroblocks over a source one CTU row high, so that every row repeats the
    # bottom record row. Whole macroblock columns hold vectors at opposite corners of the clip window, and the
    # POC factor of -128 takes them there unscaled. In the rows near the middle a 16x16 candidate from the
    # neighbor then lies more than 262,143 from the sixteen mapped vectors, and lambda 255 makes the cheaper
    # own candidate pay for its code length, so a cost that wrapped instead of saturating would win.
    width, height = 512, 64
    columns = (0, 1, 0, 0, 1, 1, 0, 1, 0, 0, 0, 1, 0, 1, 1, 0)
    tables = xm.Tables(width=width, height=height)
    tables.rungs[0] = make_rung(width, height, 32, 32, 255, 4095, [(-128, 0)], [(-128, 0)], cols=127, rows=127)
    beats = [xm.picture_beat(600)]
    for col in range(width // 64):
        beats.append(xm.ctu_beat(col, 0))
        for half in range(2):
            vector = (0, 8191, 4095) if columns[2 * col + half] else (0, -8192, -4096)
            beats.append(xm.pu_beat(32 * half, 0, 32, 64, vector))
    return [Picture(tables, beats)], []


def case_unused(rng):
    # One PU whose list 1 is off but still carries a horizontal vector of 9,000, outside the record's range.
    # Only used lists count as saturated, so the case expects no saturated component.
    width, height = 64, 64
    tables = xm.Tables(width=width, height=height)
    tables.rungs[0] = make_rung(width, height, 32, 32, 4, 2047, identity_refs(), identity_refs())
    pu = xm.pu_beat_raw(0, 0, 15, 15, (0, 100, 0)) | (9000 & 0xFFFF) << 48
    beats = [xm.picture_beat(700), xm.ctu_beat(0, 0), pu]
    return [Picture(tables, beats)], []


def case_beyond(rng):
    # A one-CTU picture followed by a CTU beat past its end. The PU behind that beat must write nothing, so
    # every record keeps the vector of 10. The second picture repeats this with a PU past the end whose
    # vector saturates, which still counts.
    width, height = 64, 64
    tables = xm.Tables(width=width, height=height)
    tables.rungs[0] = make_rung(width, height, 32, 32, 15, 2047, identity_refs(16), identity_refs(16))
    first = [xm.picture_beat(710), xm.ctu_beat(0, 0), xm.pu_beat(0, 0, 64, 64, (0, 10, 0)),
             xm.ctu_beat(1, 0), xm.pu_beat(0, 0, 64, 64, (0, 500, 0))]
    second = [xm.picture_beat(711), xm.ctu_beat(0, 0), xm.pu_beat(0, 0, 64, 64, (0, -24, 6)),
              xm.ctu_beat(0, 1), xm.pu_beat(0, 0, 64, 64, (0, -9000, 0))]
    pictures = [Picture(tables, first, overlap=False), Picture(tables, second)]
    model = xm.Core()
    model.run(schedule(pictures[:1]))
    extra = {"first_saturated": model.input.saturated, "first_malformed": model.input.malformed}
    return pictures, [], extra


def case_column(rng):
    # A rung one macroblock wide, so the top neighbors at columns -1 and 4 lie outside the picture. Every PU
    # is 64x16 with its own vector, so each macroblock row sees a different row above it.
    width, height = 64, 256
    tables = xm.Tables(width=width, height=height)
    tables.rungs[0] = make_rung(width, height, 32, 32, 4, 2048, identity_refs(16), identity_refs(16), cols=1, rows=8)
    beats = [xm.picture_beat(720)]
    for row in range(4):
        beats.append(xm.ctu_beat(0, row))
        for quarter in range(4):
            number = 4 * row + quarter
            beats.append(xm.pu_beat(0, 16 * quarter, 64, 16, (0, 100 + 40 * number, -50 + 12 * number)))
    return [Picture(tables, beats)], []


def case_commits(rng):
    # Two small pictures with different rungs and factors, so that a picture given the other's tables
    # sends records that the scoreboard does not expect.
    width, height = 128, 64
    pictures = []
    for number, (rungs, lam, poc) in enumerate((((0, 2), 4, 64), ((1, 3), 9, 96))):
        tables = xm.Tables(width=width, height=height)
        for rung in rungs:
            ratio = STANDARD_RATIOS[rung]
            tables.rungs[rung] = make_rung(width, height, ratio, ratio, lam, STANDARD_LIMITS[rung],
                                           [(poc, index) for index in range(4)], identity_refs())
        motion = MotionField(rng, width, height, amplitude=16)
        maker = TreeMaker(rng, motion, split=(0.6, 0.5, 0.4), intra=0.05, noise=3)
        pictures.append(Picture(tables, picture_beats(maker, width, height, poc=730 + number), overlap=False))
    return pictures, []


def case_counts(rng):
    # A small picture that moves all four counters: records, one picture, a saturated vector and a
    # reserved beat.
    width, height = 192, 128
    motion = MotionField(rng, width, height, amplitude=20)
    maker = TreeMaker(rng, motion, split=(0.6, 0.5, 0.4), intra=0.05, noise=3)

    def hook(col, row, header, pus):
        if (col, row) == (1, 0):
            pus = [xm.reserved_beat(0x55)] + list(pus) + [xm.pu_beat(0, 0, 16, 16, (0, 12000, -5000))]
        return header, pus

    tables = standard_tables(width, height, enabled=(0, 2))
    return [Picture(tables, picture_beats(maker, width, height, poc=740, ctu_hook=hook))], []


CASES = {
    "workload": case_workload,
    "small": case_small,
    "short": case_short,
    "narrow": case_narrow,
    "edge": case_edge,
    "tables": case_tables,
    "refuse": case_refuse,
    "stall": case_stall,
    "cost": case_cost,
    "unused": case_unused,
    "beyond": case_beyond,
    "column": case_column,
    "commits": case_commits,
    "counts": case_counts,
}


# output

def write_case(directory, name, seed):
    start = time.time()
    rng = random.Random(f"{seed}:{name}")
    pictures, prologue, *more = CASES[name](rng)
    extra = more[0] if more else {}
    commands = schedule(pictures, prologue)

    core = xm.Core()
    records = core.run(commands)
    if core.pictures != len(pictures):
        raise RuntimeError(f"{name}: model finished {core.pictures} of {len(pictures)} pictures")

    stim_path = os.path.join(directory, f"{name}.stim.hex")
    expect_path = os.path.join(directory, f"{name}.expect.hex")
    info_path = os.path.join(directory, f"{name}.info")
    with open(stim_path, "w") as handle:
        handle.write("".join(xm.stim_line(command) + "\n" for command in commands))
    with open(expect_path, "w") as handle:
        handle.write("".join(xm.record_line(value) + "\n" for *_, value in records))

    beats = sum(1 for command in commands if command[0] == xm.OP_BEAT)
    writes = sum(1 for command in commands if command[0] == xm.OP_APB)
    per_picture = [sum(1 for record in records if record[0] == number) for number in range(len(pictures))]
    info = [
        ("case", name),
        ("seed", seed),
        ("pictures", len(pictures)),
        ("records", len(records)),
        ("records_per_picture", " ".join(map(str, per_picture))),
        ("beats", beats),
        ("apb_writes", writes),
        ("source_sizes", " ".join(f"{p.tables.width}x{p.tables.height}" for p in pictures)),
        ("enabled_rungs", " ".join(",".join(str(index) for index, rung in enumerate(p.tables.rungs) if rung.enable)
                                   for p in pictures)),
        ("saturated", core.input.saturated),
        ("malformed", core.input.malformed),
        ("refused_commits", core.refused_commits),
    ] + list(extra.items())
    with open(info_path, "w") as handle:
        handle.write("".join(f"{key} = {value}\n" for key, value in info))

    sizes = sum(os.path.getsize(path) for path in (stim_path, expect_path, info_path))
    print(f"{name}: {len(pictures)} pictures, {len(records)} records, {beats} beats, {writes} APB writes, "
          f"{core.input.saturated} saturated, {core.input.malformed} malformed, "
          f"{sizes / 1e6:.2f} MB, {time.time() - start:.1f} s", flush=True)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write UPWIND-XCT test cases.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args(argv)

    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    for name in args.cases:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        write_case(args.out, name, args.seed)
    print(f"done in {time.time() - start:.1f} s", flush=True)


if __name__ == "__main__":
    main()
