#!/usr/bin/env python3
import argparse
import pathlib
import sys
from dataclasses import dataclass, field

import aq_model as model
import aq_stimulus as stim
from aq_stimulus import RANDOM, FLAT, CHECKER, HIGH, BLOCKY, STRIPES, CRAFTED, NONE, CUT, TLAST, NO_TLAST, END

HEADER_WORDS = 16
FRAME_WORDS = 24
WRITE_WORDS = 8
MAX_FRAMES = 128
CASE_WORDS = 16384
EXPECT_WORDS = 32768
BEFORE = 0xFFFFFFFF

# PIXEL GAPS, bench side only
GAP_NONE = 0
GAP_RANDOM = 1     # one-cycle gaps, probability gap_param/256 a cycle
GAP_BURST = 2      # gaps of 1 to gap_param cycles before one beat in eight
GAP_SEAM = 3       # row 0 stops at beat gap_param until the previous frame's decision has left
GAP_HOLD = 4       # the frame stops before its beat gap_param[15:0] for gap_param[31:16] cycles

# RECORD READY, bench side only
READY_HIGH = 0
READY_RANDOM = 1   # low with probability ready_param/256 a cycle
READY_WINDOW = 2   # low for ready_param cycles from eight beats before the frame's end
READY_HOLD = 3     # low from the first beat until the test releases it


@dataclass
class Frame:
    stream: int
    width: int
    height: int
    kind: int = RANDOM
    seed: int = 1
    param: int = 0
    error: int = NONE
    error_row: int = 0
    error_beat: int = 0
    limit: int = 0
    gap: int = GAP_NONE
    gap_param: int = 0
    idle: int = 0
    prejunk: int = 0
    ready: int = READY_HIGH
    ready_param: int = 0
    segment: int = 0
    targets: list = None    # crafted frames: L of every block, raster order
    table: list = field(default_factory=list)


@dataclass
class Write:
    frame: int              # trigger frame
    address: int
    data: int
    beat: int = BEFORE      # start after this many beats of the frame, or before its first beat
    delay: int = 0          # core cycles from the trigger to the first request
    apply: int = None       # frame whose first beat waits for the answer
    either: bool = False    # the frame after the trigger frame may take the old or the new value


def param_word(w, s, base, dmax):
    return w | (s << 8) | (base << 16) | (dmax << 24)


def recip(blocks):
    return min(0xFFFFFFFF, (1 << 32) // blocks)


def context_writes(frame, stream, w, s, base, dmax, blocks=None, recip_word=None, **timing):
    writes = [Write(frame, model.ADDR_CONTEXT + 2 * stream, param_word(w, s, base, dmax), **timing)]
    if blocks is not None or recip_word is not None:
        value = recip_word if recip_word is not None else recip(blocks)
        writes.append(Write(frame, model.ADDR_CONTEXT + 2 * stream + 1, value, **timing))
    return writes


# CRAFTED BLOCKS
def crafted_lookup():
    # count samples of a block raised by step give 256 Sxx - Sx^2 = count (256 - count) step^2
    found = {}
    for count in range(1, 129):
        for step in range(1, 1024):
            activity = (count * (256 - count) * step * step + 128) >> 8
            level = model.log_activity(activity)
            found.setdefault(level, (count, step))
    found[0] = (0, 0)
    return found


LOOKUP = None


def crafted_table(targets, seed):
    global LOOKUP
    if LOOKUP is None:
        LOOKUP = crafted_lookup()
    words = []
    for index, level in enumerate(targets):
        count, step = LOOKUP[level]
        base = (stim.mix(seed, index, 7) >> 11) % (1024 - step)
        words.append(base | (step << 10) | (count << 20))
    return words


@dataclass
class Run:
    name: str
    frames: list
    writes: list = field(default_factory=list)
    check_status: bool = True


def build(run):
    table = []
    for frame in run.frames:
        if frame.kind == CRAFTED:
            frame.param = len(table)
            frame.table = crafted_table(frame.targets, frame.seed)
            table.extend(frame.table)
    either = {}
    for write in run.writes:
        if write.apply is None:
            write.apply = write.frame
        assert write.beat == BEFORE or write.apply > write.frame
        stream = (write.address - model.ADDR_CONTEXT) >> 1
        first = write.frame + 1 if write.beat != BEFORE else write.frame
        if write.either:
            assert write.apply == write.frame + 2 and run.frames[first].stream == stream
            either.setdefault(first, []).append(write)
            first += 1
        for between in range(first, write.apply):
            assert run.frames[between].stream != stream, f"{run.name}: write {write} is ambiguous"

    aq = model.AqModel()
    segment = 0
    segment_status = []
    for index, frame in enumerate(run.frames):
        if frame.segment != segment:
            assert frame.segment == segment + 1
            segment = frame.segment
            segment_status.append(aq.status)
            aq.reset()
        for write in run.writes:
            if write.apply == index:
                assert write.frame <= index
                aq.write(write.address, write.data)
        for beat in stim.frame_beats(frame, table):
            aq.beat(beat.samples, beat.last, beat.first, beat.end, beat.tid)
    if aq.open is not None:
        aq._close(error=True)
    segment_status.append(aq.status)
    assert len(segment_status) <= 7

    # one model frame per described frame, since every description has its first beat
    assert len(aq.frames) == len(run.frames), run.name
    records = []
    case = [0] * HEADER_WORDS
    for frame, got in zip(run.frames, aq.frames):
        words = [frame.stream, frame.width // 8, frame.height, frame.kind, frame.seed, frame.param,
                 frame.error, frame.error_row, frame.error_beat, frame.limit, frame.gap, frame.gap_param,
                 frame.idle, len(records), len(got.records), frame.prejunk, frame.ready, frame.ready_param,
                 frame.segment, len(got.records) - 1, BEFORE, 0, 0, 0]
        assert len(words) == FRAME_WORDS
        case.extend(words)
        records.extend(got.records)

    # the same frame under the context that the write leaves
    for index, writes in either.items():
        later = model.AqModel()
        later.contexts = [context.copy() for context in aq.frames[index].context_table]
        for write in writes:
            later.write(write.address, write.data)
        later.first_beats = aq.frames[index].parity ^ 1
        for beat in stim.frame_beats(run.frames[index], table):
            later.beat(beat.samples, beat.last, beat.first, beat.end, beat.tid)
        alternative = later.frames[0].records
        assert alternative[-1] & 3 == aq.frames[index].records[-1] & 3, "the flags must not depend on the choice"
        assert alternative != aq.frames[index].records and alternative[0] != aq.frames[index].records[0]
        case[HEADER_WORDS + index * FRAME_WORDS + 20] = len(records)
        records.extend(alternative)
    writes_at = len(case)
    for write in run.writes:
        case.extend([write.frame, write.beat, write.delay, write.apply, write.address, write.data, int(write.either), 0])
    table_at = len(case)
    case.extend(table or [0])
    case[0] = 0xA0C50001
    case[1] = len(run.frames)
    case[2] = len(run.writes)
    case[3] = aq.status if run.check_status else BEFORE
    case[4] = HEADER_WORDS
    case[5] = writes_at
    case[6] = table_at
    case[7] = len(records)
    case[8] = segment + 1
    for index, status in enumerate(segment_status):
        case[9 + index] = status
    assert len(case) <= CASE_WORDS and len(records) <= EXPECT_WORDS, run.name
    assert len(run.frames) <= MAX_FRAMES and len(run.writes) <= MAX_FRAMES, run.name
    return case, records, aq.frames


def offset_of(record):
    k = (record >> 17) & 0xFF
    return k - 256 if k & 0x80 else k


# RUNS
def run_workload():
    streams = [(0, 2, 24, 30, 8), (1, 1, 16, 27, 6), (2, 4, 40, 22, 12), (3, 0, 64, 34, 16)]
    writes = []
    for stream, w, s, base, dmax in streams:
        writes += context_writes(0, stream, w, s, base, dmax, blocks=512)
    frames = [
        Frame(0, 512, 256, BLOCKY, seed=11, param=6),
        Frame(1, 512, 256, RANDOM, seed=12),
        Frame(2, 512, 256, BLOCKY, seed=13, param=3),
        Frame(3, 512, 256, BLOCKY, seed=14, param=8),
        Frame(0, 512, 256, BLOCKY, seed=15, param=5),
    ]
    return Run("workload", frames, writes)


def run_geometry():
    sizes = {3: 512 * 256 // 256, 4: 16, 5: 4, 6: 256, 7: 90, 8: 10, 9: 45, 10: 12, 11: 5, 12: 16, 13: 135}
    writes = []
    for stream, blocks in sizes.items():
        writes += context_writes(0, stream, 1 + stream, 8 * stream, 20 + stream, 4 + stream % 5, blocks=blocks)
    frames = [
        Frame(3, 512, 256, BLOCKY, seed=21, param=5),
        Frame(4, 256, 16, BLOCKY, seed=22, param=4, idle=80),
        Frame(5, 64, 16, RANDOM, seed=23, idle=80),
        Frame(3, 512, 32, BLOCKY, seed=24, param=6, idle=30),
        Frame(4, 256, 16, BLOCKY, seed=25, param=7),
        Frame(5, 64, 16, FLAT, param=333),
        Frame(6, 4096, 16, BLOCKY, seed=26, param=5),
        Frame(7, 720, 32, RANDOM, seed=27),
        Frame(8, 80, 32, BLOCKY, seed=28, param=9),
        Frame(9, 720, 16, BLOCKY, seed=29, param=2),
        Frame(10, 64, 48, CHECKER, param=3, idle=65),
        Frame(11, 80, 16, BLOCKY, seed=30, param=4, idle=300),
        Frame(12, 128, 32, RANDOM, seed=31),
        Frame(13, 720, 48, BLOCKY, seed=32, param=1, idle=30),
        Frame(4, 1040, 16, BLOCKY, seed=33, param=6, idle=100),
        Frame(5, 96, 32, STRIPES, param=3),
        # the smallest frame ends while its predecessor is searched, and the next first beat waits for its bank
        Frame(9, 720, 16, BLOCKY, seed=34, param=3),
        Frame(5, 64, 16, RANDOM, seed=35),
        Frame(11, 80, 16, BLOCKY, seed=36, param=5),
    ]
    return Run("geometry", frames, writes)


def run_gaps():
    writes = context_writes(0, 1, 3, 30, 25, 7, blocks=90) + context_writes(0, 5, 2, 20, 28, 5, blocks=32)
    frames = [
        Frame(1, 720, 32, BLOCKY, seed=41, param=5, gap=GAP_RANDOM, gap_param=64),
        Frame(2, 80, 32, RANDOM, seed=42, gap=GAP_BURST, gap_param=20),
        Frame(3, 720, 16, BLOCKY, seed=43, param=7, gap=GAP_RANDOM, gap_param=128),
        Frame(4, 256, 32, BLOCKY, seed=44, param=3, gap=GAP_BURST, gap_param=90),
        Frame(5, 256, 32, BLOCKY, seed=45, param=6),
        Frame(6, 256, 32, RANDOM, seed=46, gap=GAP_SEAM, gap_param=9),
        Frame(7, 512, 32, BLOCKY, seed=47, param=4),
        Frame(8, 128, 32, BLOCKY, seed=48, param=8, gap=GAP_SEAM, gap_param=4),
        Frame(9, 128, 16, BLOCKY, seed=49, param=2, gap=GAP_HOLD, gap_param=(40 << 16) | 3),
        Frame(10, 64, 16, RANDOM, seed=50, gap=GAP_RANDOM, gap_param=200),
        Frame(5, 80, 32, FLAT, param=700, gap=GAP_SEAM, gap_param=1),
        Frame(11, 512, 32, BLOCKY, seed=51, param=5),
        Frame(12, 64, 32, BLOCKY, seed=52, param=6, gap=GAP_HOLD, gap_param=(150 << 16) | 10),
    ]
    return Run("gaps", frames, writes)


def run_backpressure():
    writes = context_writes(0, 3, 2, 24, 27, 6, blocks=64) + context_writes(0, 7, 1, 32, 30, 9, blocks=256)
    frames = [
        Frame(1, 256, 32, BLOCKY, seed=51, param=5, ready=READY_RANDOM, ready_param=128),
        Frame(2, 256, 32, RANDOM, seed=52, ready=READY_RANDOM, ready_param=220),
        Frame(3, 512, 32, BLOCKY, seed=53, param=4, ready=READY_WINDOW, ready_param=1500),
        Frame(4, 512, 16, BLOCKY, seed=54, param=6),
        Frame(5, 720, 32, BLOCKY, seed=55, param=3, ready=READY_WINDOW, ready_param=2000),
        Frame(6, 80, 16, RANDOM, seed=56),
        Frame(7, 4096, 16, BLOCKY, seed=57, param=5, ready=READY_WINDOW, ready_param=3000),
        Frame(8, 64, 16, BLOCKY, seed=58, param=7, idle=3500, ready=READY_RANDOM, ready_param=128),
        Frame(9, 64, 16, FLAT, param=12, idle=100, ready=READY_WINDOW, ready_param=1200),
        # The next frame's blocks fill the record FIFO during the search, so the decision waits for room
        Frame(10, 128, 32, BLOCKY, seed=59, param=5, idle=1500, ready=READY_WINDOW, ready_param=1500),
        Frame(11, 64, 64, BLOCKY, seed=60, param=4),
    ]
    return Run("backpressure", frames, writes)


def run_errors():
    frames = [
        Frame(1, 80, 48, BLOCKY, seed=61, param=5, error=CUT, error_row=16, error_beat=4),
        Frame(2, 80, 48, RANDOM, seed=62, error=CUT, error_row=17, error_beat=0),
        Frame(3, 80, 48, BLOCKY, seed=63, param=3, error=CUT, error_row=17, error_beat=2),
        Frame(4, 64, 32, FLAT, param=100),
        Frame(5, 64, 32, RANDOM, seed=64, error=TLAST, error_row=0, error_beat=8, limit=40),
        Frame(6, 64, 16, FLAT, param=900, prejunk=5),
        Frame(7, 64, 32, RANDOM, seed=65, error=TLAST, error_row=0, error_beat=5, limit=30),
        Frame(8, 4160, 16, RANDOM, seed=66, limit=530),
        Frame(9, 96, 32, BLOCKY, seed=67, param=6),
        Frame(10, 80, 48, BLOCKY, seed=68, param=4, error=TLAST, error_row=20, error_beat=3, limit=250),
        Frame(11, 80, 48, RANDOM, seed=69, error=NO_TLAST, error_row=33, error_beat=9, limit=400),
        Frame(12, 80, 48, BLOCKY, seed=70, param=7, error=END, error_row=31, error_beat=2),
        Frame(13, 64, 40, RANDOM, seed=71),
        Frame(14, 64, 2177, BLOCKY, seed=72, param=5, limit=2176 * 8 + 20),
        Frame(15, 64, 16, RANDOM, seed=73, error=END, error_row=0, error_beat=7),
        Frame(0, 64, 16, RANDOM, seed=74, error=TLAST, error_row=0, error_beat=0, limit=1),
        Frame(1, 64, 16, FLAT, param=5),
        Frame(2, 64, 32, BLOCKY, seed=75, param=5, error=CUT, error_row=31, error_beat=7),
        Frame(3, 80, 32, FLAT, param=1023, prejunk=3),
        Frame(4, 96, 48, BLOCKY, seed=76, param=4, error=TLAST, error_row=16, error_beat=9, limit=12 * 20),
        Frame(5, 64, 48, RANDOM, seed=77, error=NO_TLAST, error_row=16, error_beat=7, limit=8 * 20),
        Frame(6, 64, 16, BLOCKY, seed=78, param=3),
    ]
    return Run("errors", frames)


def fragile_context(levels, hazards, blocks):
    # The decision must move when one block of any hazard bin is lost. N and the sum of L
    # are counted apart from the histogram, so they keep their true values.
    for base in range(12, 52):
        for s in (24, 40, 64, 96, 128, 200, 255):
            for dmax in (3, 6, 10, 16, 24):
                context = model.Context(param_word(0, s, base, dmax), recip(blocks))
                offset, mean, over = model.decide(levels, context)
                if over or offset in (-64, 64):
                    continue
                moved = True
                for level in hazards:
                    histogram = {}
                    for b in levels:
                        histogram[b] = histogram.get(b, 0) + 1
                    histogram[level] -= 1
                    passing = [k for k in range(-64, 65)
                               if model.budget_sum(histogram, mean, k, context) <= base * len(levels)]
                    if (max(passing) if passing else None) == offset:
                        moved = False
                        break
                if moved:
                    return base, s, dmax
    raise RuntimeError("no fragile context")


def frame_levels(frame, w):
    aq = model.AqModel()
    aq.contexts[frame.stream] = model.Context(param_word(w, 16, 26, 6))
    for beat in stim.frame_beats(frame, []):
        aq.beat(beat.samples, beat.last, beat.first, beat.end, beat.tid)
    return aq.frames[0].levels


# From sweep_offsets.py for twelve candidate lanes, and to be redrawn with it if the lane count changes.
# A stuck bit in any lane's test value, as the search interval takes it for a new bound, changes the
# decision of at least one of the first 37 offsets. The first sweep tests -55 to 55 in steps of 10.
# Those tests and the offsets one below them are all present, so that every lane's first test lies on
# each side of some decision.
SWEEP_OFFSETS = (54, -8, -39, -27, 38, -24, 10, 19, 26, 57, 1, -46, 14, 43, -1, 7, -56, -6, 6, 8, -11, 33, 63, 2,
                 4, -9, -10, 11, -16, 24, -26, -33, 34, -36, 44, 45, -55, -45, -35, -25, -15, -5, 5, 15, 25, 35, 55)


def decision_at_mean(histogram, count, mean, context):
    budget = context.base * count
    low, high = -65, 64
    while low < high:
        middle = (low + high + 1) // 2
        if model.budget_sum(histogram, mean, middle, context) <= budget:
            low = middle
        else:
            high = middle - 1
    return low


def lowest_mean(histogram, count, context, target):
    low, high = 0, 512
    while low < high:
        middle = (low + high) // 2
        if decision_at_mean(histogram, count, middle, context) < target:
            low = middle + 1
        else:
            high = middle
    return low


def context_for(levels, target, start):
    # The decision only grows with the mean. For a target one below a first-sweep test the mean is taken
    # at the top of the target's range, so that the sum at that test only just fails, and otherwise at
    # the bottom (past the tests, alternately), so that the sum at the target only just passes. A small
    # error in a lane's sum then moves the decision. Contexts that clamp bins of both parities both ways
    # are preferred.
    histogram = {}
    for level in levels:
        histogram[level] = histogram.get(level, 0) + 1
    count = len(levels)
    above = (target + 56) % 10 == 0 if -56 <= target <= 54 else start % 2 == 1
    slopes = (6, 12, 20, 33, 50, 80, 130, 200, 255)
    limits = (5, 9, 17, 30, 63)
    bases = tuple(range(6, 51, 4))
    best = None
    for turn in range(len(slopes) * len(limits)):
        s = slopes[(start + turn) % len(slopes)]
        dmax = limits[(start + turn // len(slopes)) % len(limits)]
        for step in range(len(bases)):
            base = bases[(5 * start + step) % len(bases)]
            context = model.Context(param_word(2, s, base, dmax))
            mean = lowest_mean(histogram, count, context, target + 1) - 1 if above else \
                lowest_mean(histogram, count, context, target)
            if not 0 <= mean <= 511 or decision_at_mean(histogram, count, mean, context) != target:
                continue
            if above:
                slack = model.budget_sum(histogram, mean, target + 1, context) - base * count - 1
            else:
                slack = base * count - model.budget_sum(histogram, mean, target, context)
            key = (slack > 1, -len(clamp_kinds(histogram, mean, target + above, context)), slack)
            if best is None or key < best[0]:
                best = (key, s, base, dmax, -(-(mean << 32) // sum(levels)))
    if best is None:
        raise RuntimeError(f"no context decides {target}")
    return best[1:]


def clamp_kinds(histogram, mean, offset, context):
    # Even and odd bins, each clamped high, clamped low or in range at this offset
    high = min(context.base + context.dmax, 51)
    low = min(max(context.base - context.dmax, 0), high)
    kinds = set()
    for level in histogram:
        qp = context.base + (context.s * (level - mean) + 128 + 64 * offset) // 256
        kinds.add((level % 2, 1 if qp > high else -1 if qp < low else 0))
    return kinds


def decision_sweep(first_frame):
    frames = []
    writes = []
    contents = [Frame(0, 128, 32, BLOCKY, seed=140 + i, param=4 + 2 * i) for i in range(3)]
    levels = [frame_levels(content, 2) for content in contents]
    for position, target in enumerate(SWEEP_OFFSETS):
        index = position % len(contents)
        s, base, dmax, recip_word = context_for(levels[index], target, position)
        stream = 11 + position % 5
        frame = Frame(stream, 128, 32, BLOCKY, seed=contents[index].seed, param=contents[index].param)
        writes += context_writes(first_frame + len(frames), stream, 2, s, base, dmax, recip_word=recip_word)
        frames.append(frame)
    return frames, writes


def run_saturation():
    pair = [288, 289] * 32
    same = [200] * 24 + [202] * 8 + [201] * 32
    base_a, s_a, dmax_a = fragile_context(pair, (288, 289), 64)
    base_b, s_b, dmax_b = fragile_context(same, (200, 201, 202), 64)
    writes = (context_writes(0, 1, 255, 255, 63, 63, blocks=8)
              + context_writes(0, 2, 255, 255, 63, 63, blocks=16)
              + context_writes(0, 3, 255, 255, 0, 63, recip_word=recip(16) // 8)
              + context_writes(0, 4, 200, 255, 30, 3, blocks=32)
              + context_writes(0, 5, 255, 64, 40, 20, recip_word=0xFFFFFFFF)
              + context_writes(0, 6, 0, s_a, base_a, dmax_a, blocks=64)
              + context_writes(0, 7, 0, s_b, base_b, dmax_b, blocks=64)
              + context_writes(0, 8, 255, 255, 63, 0, blocks=8)
              + context_writes(0, 9, 128, 10, 0, 63, blocks=16)
              + context_writes(0, 10, 255, 255, 45, 63, blocks=16))
    frames = [
        Frame(1, 64, 32, HIGH, seed=81),
        Frame(2, 128, 32, STRIPES, param=2),
        Frame(3, 128, 32, RANDOM, seed=82),
        Frame(4, 256, 32, BLOCKY, seed=83, param=6),
        Frame(5, 128, 32, STRIPES, param=2),
        Frame(6, 128, 128, CRAFTED, seed=84, targets=pair),
        Frame(7, 128, 128, CRAFTED, seed=85, targets=same),
        Frame(8, 64, 32, CHECKER, param=1),
        Frame(9, 128, 32, BLOCKY, seed=86, param=9),
        Frame(10, 128, 32, CHECKER, param=2),
        Frame(0, 64, 16, FLAT, param=1023),
        Frame(11, 64, 32, HIGH, seed=87),
        Frame(0, 688, 240, FLAT, param=606),
    ]
    # 645 blocks in bin 0 at QP 51 give a count product of 32,895, past bit 15 in every lane
    writes += context_writes(len(frames) - 1, 0, 9, 77, 51, 0, blocks=645)
    sweep_frames, sweep_writes = decision_sweep(len(frames))
    return Run("saturation", frames + sweep_frames, writes + sweep_writes)


def run_ring():
    writes = (context_writes(0, 1, 3, 48, 24, 8, blocks=4)
              + context_writes(0, 2, 255, 255, 0, 63, recip_word=recip(4) // 8)
              + context_writes(0, 3, 7, 20, 33, 5, blocks=8))
    frames = [
        Frame(1, 64, 16, RANDOM, seed=91, error=END, error_row=5, error_beat=2),
        Frame(2, 64, 16, RANDOM, seed=92),
        Frame(3, 64, 32, BLOCKY, seed=93, param=6),
    ]
    return Run("ring", frames, writes)


def run_context():
    s = 5
    writes = (context_writes(0, s, 2, 32, 26, 6, blocks=128)
              + context_writes(0, s, 9, 80, 31, 12, recip_word=recip(128) * 3, beat=2000, apply=2)
              + context_writes(2, s, 40, 12, 22, 4, recip_word=recip(128), beat=128 * 32, apply=4)
              + context_writes(4, s, 3, 200, 36, 20, recip_word=recip(4) // 2, beat=8 * 16, delay=300, apply=6)
              + context_writes(6, 6, 5, 5, 5, 5, blocks=99, beat=100, apply=7))
    # a write swept across the first beat of the stream's next frame
    sweep = 9
    writes += context_writes(8, sweep, 1, 16, 26, 6, blocks=32)
    for step, beat in enumerate((1024 - 64, 1024 - 32, 1024 - 20, 1024 - 12, 1024 - 8, 1024 - 3, 1024 - 1)):
        writes += context_writes(9 + step, sweep, 4 + 37 * (step % 2), 20 + step, 30 - 5 * (step % 2), 7,
                                 beat=beat, apply=11 + step, either=True)
    frames = [
        Frame(s, 512, 64, BLOCKY, seed=101, param=5),
        Frame(6, 256, 32, BLOCKY, seed=102, param=4),
        Frame(s, 1024, 32, BLOCKY, seed=103, param=6),
        Frame(7, 1024, 16, RANDOM, seed=104),
        Frame(s, 64, 16, BLOCKY, seed=105, param=8),
        Frame(8, 64, 16, BLOCKY, seed=106, param=3, idle=400),
        Frame(s, 256, 16, BLOCKY, seed=107, param=5),
        Frame(6, 64, 16, BLOCKY, seed=108, param=5, idle=50),
        Frame(7, 64, 16, BLOCKY, seed=109, param=6),
    ] + [Frame(sweep, 256, 32, BLOCKY, seed=110 + step, param=7) for step in range(9)]
    # The tiny frame ends while the one before it is searched, so the next first beat waits in the
    # input queue long after it is accepted, and a write made meanwhile must not reach its frame.
    frames += [
        Frame(10, 256, 32, BLOCKY, seed=120, param=5),
        Frame(12, 64, 16, BLOCKY, seed=121, param=4),
        Frame(13, 128, 16, BLOCKY, seed=122, param=6),
        Frame(13, 128, 16, BLOCKY, seed=123, param=7),
    ]
    writes += context_writes(len(frames) - 2, 13, 60, 20, 30, 8, blocks=8, beat=1, apply=len(frames) - 1)
    return Run("context", frames, writes)


def run_core_reset():
    frames = [
        Frame(1, 256, 32, BLOCKY, seed=111, param=5, segment=0),
        Frame(9, 64, 16, RANDOM, seed=116, error=END, error_row=3, error_beat=7, segment=0),
        Frame(10, 64, 32, RANDOM, seed=117, segment=0),
        Frame(2, 64, 16, FLAT, param=400, segment=1),
        Frame(3, 512, 64, BLOCKY, seed=112, param=7, segment=1),
        Frame(4, 64, 16, FLAT, param=50, segment=2),
        Frame(5, 256, 64, BLOCKY, seed=113, param=6, idle=1200, ready=READY_HOLD, segment=2),
        Frame(6, 128, 16, BLOCKY, seed=114, param=4, segment=3),
        Frame(7, 64, 32, FLAT, param=800, segment=4),
        Frame(8, 128, 32, BLOCKY, seed=115, param=5, segment=4),
    ]
    return Run("core_reset", frames)


def run_ring_reset():
    writes = context_writes(0, 1, 2, 30, 28, 7, blocks=64) + context_writes(0, 2, 4, 50, 24, 9, blocks=32)
    frames = [
        Frame(1, 512, 32, BLOCKY, seed=121, param=5),
        Frame(2, 256, 32, RANDOM, seed=122, gap=GAP_RANDOM, gap_param=40),
        Frame(1, 512, 32, BLOCKY, seed=123, param=7, idle=200),
        Frame(2, 256, 32, BLOCKY, seed=124, param=3),
        Frame(1, 512, 32, BLOCKY, seed=125, param=6, idle=100),
        Frame(3, 64, 16, FLAT, param=640, idle=100),
    ]
    return Run("ring_reset", frames, writes)


def run_both_resets():
    frames = [
        Frame(1, 256, 32, BLOCKY, seed=131, param=5, gap=GAP_RANDOM, gap_param=30, ready=READY_RANDOM, ready_param=60),
        Frame(2, 128, 32, RANDOM, seed=132, segment=0),
        Frame(3, 64, 16, FLAT, param=77, segment=1),
        Frame(4, 256, 32, BLOCKY, seed=133, param=4, ready=READY_RANDOM, ready_param=90, segment=1),
        Frame(5, 64, 16, FLAT, param=1000, segment=2),
        Frame(6, 80, 32, BLOCKY, seed=134, param=6, gap=GAP_RANDOM, gap_param=50, segment=2),
        Frame(7, 64, 16, FLAT, param=3, segment=3),
        Frame(8, 128, 16, BLOCKY, seed=135, param=8, ready=READY_RANDOM, ready_param=100, segment=3),
        Frame(9, 720, 16, BLOCKY, seed=136, param=5, gap=GAP_BURST, gap_param=12, segment=4),
        Frame(10, 64, 16, FLAT, param=512, segment=4),
        Frame(11, 64, 16, FLAT, param=260, segment=5),
        Frame(12, 256, 16, RANDOM, seed=137, ready=READY_RANDOM, ready_param=70, segment=5),
    ]
    return Run("both_resets", frames)


RUNS = [run_workload, run_geometry, run_gaps, run_backpressure, run_errors, run_saturation,
        run_ring, run_context, run_core_reset, run_ring_reset, run_both_resets]


# COVERAGE OF THE INTENT
def check_intent(run, frames):
    if run.name == "saturation":
        offsets = [offset_of(f.records[-1]) for f in frames]
        overs = [(f.records[-1] >> 1) & 1 for f in frames]
        means = [(f.records[-1] >> 8) & 0x1FF for f in frames]
        levels = [level for f in frames for level in f.levels]
        assert 64 in offsets and any(overs) and 511 in means, (offsets, overs, means)
        assert max(levels) >= 420, max(levels)
        assert max(frames[0].levels) < 160, max(frames[0].levels)
        assert frames[5].levels == [288, 289] * 32
        clamped = model.Context(param_word(200, 255, 30, 3), recip(32))
        offset = offset_of(frames[3].records[-1])
        mean = (frames[3].records[-1] >> 8) & 0x1FF
        assert any(abs((clamped.s * (b - mean) + 128 + 64 * offset) // 256) > clamped.dmax for b in frames[3].levels)
        assert frames[12].levels == [0] * 645 and offsets[12] == 64 and not overs[12]
        assert tuple(offsets[13:]) == SWEEP_OFFSETS, offsets[13:]
    if run.name == "context":
        later = model.Context(param_word(40, 12, 22, 4), recip(128))
        assert_moves(run, 2, later, "seam write")
        later = model.Context(param_word(3, 200, 36, 20), recip(4) // 2)
        assert_moves(run, 4, later, "search write")
        later = model.Context(param_word(60, 20, 30, 8), recip(8))
        assert_moves(run, len(run.frames) - 2, later, "queued first beat")
    if run.name == "errors":
        good = (3, 5, 8, 16, 18, 21)
        assert [f.error for f in frames] == [i not in good for i in range(len(frames))]
        assert len(frames[13].records) == 541 and len(frames[1].records) == 5 and len(frames[2].records) == 6
    if run.name == "core_reset":
        assert segment_flags(run, frames, 0) == 3
    if run.name == "ring":
        assert frames[0].error and (frames[1].records[-1] >> 1) & 1


def segment_flags(run, frames, segment):
    flags = 0
    for spec, frame in zip(run.frames, frames):
        if spec.segment == segment:
            flags |= (frame.records[-1] & 1) | ((frame.records[-1] >> 1) & 1) << 1
    return flags


def assert_moves(run, index, other, what):
    frame = run.frames[index]
    aq = model.AqModel()
    aq.contexts[frame.stream] = model.Context(other.param, other.recip)
    for beat in stim.frame_beats(frame, []):
        aq.beat(beat.samples, beat.last, beat.first, beat.end, beat.tid)
    parity = 1 << 25
    mine = [record & ~parity for record in RECORDS[run.name][index]]
    theirs = [record & ~parity for record in aq.frames[0].records]
    assert mine[-1] != theirs[-1], f"{what}: the decision does not move"
    assert mine[:-1] != theirs[:-1] or what == "search write", f"{what}: the blocks do not move"


RECORDS = {}


def write_hex(path, words, generator_note):
    with open(path, "w") as out:
        out.write(f"// {generator_note}\n")
        for word in words:
            out.write(f"{word & 0xFFFFFFFF:08x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("runs", nargs="*")
    options = parser.parse_args()
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    note = "Generated by model/gen_cases.py from the reference model; do not edit."
    for make in RUNS:
        run = make()
        if options.runs and run.name not in options.runs:
            continue
        case, records, frames = build(run)
        RECORDS[run.name] = [f.records for f in frames]
        check_intent(run, frames)
        write_hex(out / f"{run.name}.case.hex", case, note)
        write_hex(out / f"{run.name}.expect.hex", records, note)
        summary = ", ".join(f"{offset_of(f.records[-1])}{'E' if f.error else ''}{'O' if (f.records[-1] >> 1) & 1 else ''}"
                            for f in frames)
        print(f"{run.name}: {len(frames)} frames, {len(records)} records, status {case[3]:x}, offsets {summary}")


if __name__ == "__main__":
    sys.exit(main())
