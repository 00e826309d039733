#!/usr/bin/env python3
"""Writes the testbench programs tests/cases/<test>.hex from the reference model."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from bfc_model import (REG_COMMIT, REG_GRID, REG_NCO, REG_PREFIX_FIRST, REG_PREFIX_NORMAL,  # noqa: E402
                       REG_SCALE, REG_SHORT, REG_STATUS, REG_SYMBOLS, lane_address, pack_vector, pack_weight, sine)
from program import (CAPTURE_OVERRUN, MEASURE_LATENCY_15KHZ, MEASURE_LATENCY_30KHZ, MEASURE_READ_LATENCY,  # noqa: E402
                     MEASURE_WINDOW_END, MEASURE_WINDOW_START, Program)

OVERRUN_COUNT = 0x010
READ_DROP_COUNT = 0x011
LANES = 0x012

# 122.88 Msps on a 1 GHz clock
PATTERN_CYCLES = 3125
PATTERN_VECTORS = 384


def pattern_gap(index):
    if index == 0:
        return 8
    return index * PATTERN_CYCLES // PATTERN_VECTORS - (index - 1) * PATTERN_CYCLES // PATTERN_VECTORS


def random_vector(rng, amplitude=32767):
    return pack_vector([(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude))
                        for _ in range(8)])


def random_weights(rng):
    return [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(8)]


def start(program):
    program.idle(6)
    program.edge(rst_n=1)
    program.ring_idle(2)
    program.ring_reset(1)
    program.ring_idle(4)
    program.sync()


def check_counters(program, overrun=None, read_drop=None, short=None, clear=True):
    if overrun is not None:
        assert program.model.overrun_count == overrun, program.model.overrun_count
        program.ring_read(OVERRUN_COUNT)
        if clear:
            program.ring_write(OVERRUN_COUNT, 0)
    if read_drop is not None:
        assert program.model.read_drop_count == read_drop, program.model.read_drop_count
        program.ring_read(READ_DROP_COUNT)
        if clear:
            program.ring_write(READ_DROP_COUNT, 0)
    if short is not None:
        for lane, count in enumerate(short):
            assert program.model.lanes[lane].short_symbols == count, (lane, program.model.lanes[lane].short_symbols)
            program.ring_read(lane_address(lane, REG_SHORT))
            if clear:
                program.ring_write(lane_address(lane, REG_SHORT), 0x5A5A)


def slot(program, rng, count, subframe=1, spacing=8, amplitude=32767, strobe_index=0):
    vectors = [random_vector(rng, amplitude) for _ in range(count)]
    program.send(vectors, spacing=spacing, strobes={strobe_index: subframe})
    program.settle()


def test_workload(path):
    rng = random.Random(1)
    program = Program()
    start(program)
    program.configure(0, random_weights(rng), scale=4096, numerology=0, grid=512, prefix_first=352, prefix_normal=288,
                      symbols=14)
    program.configure(1, random_weights(rng), scale=4096, nco=0x0A3D, numerology=1, grid=512, prefix_first=320,
                      prefix_normal=288, symbols=7)
    program.configure(2, random_weights(rng), scale=6000, numerology=0, grid=64, prefix_first=32, prefix_normal=24,
                      symbols=31)
    program.sync()

    periods = 24
    counted = periods * PATTERN_VECTORS
    vectors = [random_vector(rng) for _ in range(counted + 300)]
    program.idle(7)
    program.measure(MEASURE_WINDOW_START)
    program.edge(1, vectors[0], slot_strobe=1, slot_subframe=1)
    program.send(vectors[1:counted], spacing=lambda index: pattern_gap(index + 1))
    program.idle(pattern_gap(counted) - 1)
    program.measure(MEASURE_WINDOW_END)
    program.edge(1, vectors[counted])
    program.send(vectors[counted + 1:], spacing=lambda index: pattern_gap(counted + 1 + index))
    program.settle()
    assert program.model.overrun_count == 0
    program.ring_read(OVERRUN_COUNT, capture=CAPTURE_OVERRUN)
    program.ring_read(lane_address(1, REG_STATUS))
    program.sync()
    program.write(path)


def test_latency(path):
    rng = random.Random(2)
    program = Program()
    start(program)
    program.configure(0, random_weights(rng), scale=4096, numerology=0, grid=1, prefix_first=0, prefix_normal=0,
                      symbols=1)
    program.configure(1, random_weights(rng), scale=4096, nco=0x1000, numerology=1, grid=1, prefix_first=0,
                      prefix_normal=0, symbols=1)
    program.configure(2, random_weights(rng), scale=4096, numerology=0, grid=1, prefix_first=0, prefix_normal=0,
                      symbols=1)
    program.sync()

    program.measure(MEASURE_LATENCY_30KHZ, lane=0, marker=0, expected=22)
    program.measure(MEASURE_LATENCY_15KHZ, lane=1, marker=1, expected=22)
    vectors = [random_vector(rng) for _ in range(24)]
    program.autoread = False
    program.send(vectors, strobes={0: 1}, markers={7: 0, 14: 1})
    program.settle()
    program.measure(MEASURE_READ_LATENCY, expected=5)
    program.edge(read=(0, 0, True))
    program.idle(3)
    program.edge(read=(1, 0))
    program.edge(read=(2, 0))
    program.edge(read=(0, 1))
    program.settle()
    check_counters(program, overrun=0, read_drop=1)
    program.sync()
    program.write(path)


def configure_short(program, rng):
    program.configure(0, random_weights(rng), scale=4096, numerology=0, grid=4, prefix_first=8, prefix_normal=8,
                      symbols=30)
    program.configure(1, random_weights(rng), scale=4096, nco=0x0800, numerology=1, grid=2, prefix_first=4,
                      prefix_normal=4, symbols=30)
    program.configure(2, random_weights(rng), scale=3000, numerology=0, grid=3, prefix_first=5, prefix_normal=6,
                      symbols=30)


def test_reset(path):
    rng = random.Random(3)
    program = Program()
    start(program)
    configure_short(program, rng)
    program.sync()

    # core reset in mid-traffic, ring accesses meanwhile
    vectors = [random_vector(rng) for _ in range(300)]
    program.send(vectors[:120], strobes={0: 1})
    for index in range(120, 160):
        program.idle(7)
        program.edge(1, vectors[index], rst_n=0 if index >= 125 else 1)
        if index == 133:
            program.ring_read(lane_address(0, REG_SCALE))
            program.ring_read(0x001)
            program.frame(write=1, address=0x155, data=0x1234, hop=3)
            program.ring_write(lane_address(1, REG_GRID), 7)
            program.ring_read(0x000)
    program.clear_reads()

    # the first cycles after release
    program.edge(rst_n=1)
    program.edge(1, vectors[160], read=(0, 0))
    program.edge(1, vectors[161], read=(1, 0))
    program.edge(1, vectors[162])
    program.settle()
    check_counters(program, overrun=1, read_drop=1)
    program.ring_read(lane_address(0, REG_SCALE))
    program.ring_read(lane_address(1, REG_GRID))
    program.ring_read(lane_address(2, REG_COMMIT))
    program.ring_read(lane_address(0, REG_STATUS))
    program.ring_read(0x001)
    program.sync()

    # ring reset alone, with core traffic running
    configure_short(program, rng)
    program.sync()
    program.send(vectors[:30], strobes={0: 1})
    program.ring_read(0x000)
    program.ring_reset(0)
    program.ring_read(0x000)
    program.ring_idle(1)
    program.ring_read(0x000)
    program.frame(write=0, address=0x010, hop=2)
    program.ring_idle(3)
    program.ring_read(lane_address(0, REG_SCALE))
    program.ring_idle(2)
    program.ring_reset(1)
    program.ring_read(0x000)
    program.ring_read(0x001)
    program.ring_read(0x000)
    program.frame(write=1, address=0x2A, data=0xCAFE, hop=1)
    program.send(vectors[30:120])
    program.settle()
    program.ring_read(lane_address(0, REG_SCALE))
    program.ring_read(lane_address(1, REG_NCO))
    program.ring_read(lane_address(2, REG_PREFIX_NORMAL))
    program.sync()
    program.send(vectors[120:200], strobes={0: 1})
    program.settle()
    check_counters(program, overrun=0, read_drop=0)
    program.sync()

    # core reset while a ring read waits for the core
    program.ring_write(lane_address(0, REG_SCALE), 0x4321)
    program.sync()
    program.ring_read(lane_address(0, REG_SCALE), reset_at=2)
    program.idle(1)
    for _ in range(60):
        program.edge(rst_n=0)
    program.edge(rst_n=1)
    program.idle(4)
    program.sync()
    program.ring_read(lane_address(0, REG_SCALE))
    program.ring_read(lane_address(0, REG_PREFIX_FIRST))
    program.ring_read(LANES)
    program.sync()

    # core reset before the core takes the read
    read_cut_by_reset(program, 0x1357, reset_at=15, cycles=60)

    # core reset after the core acknowledges, before the node sees it
    read_cut_by_reset(program, 0x2468, reset_at=20, cycles=4)

    # core reset after the node has seen the acknowledge
    read_cut_by_reset(program, 0x0ACE, reset_at=24, cycles=4)
    program.write(path)


def read_cut_by_reset(program, value, reset_at, cycles):
    """A read of lane 0's SCALE at a known ring phase, a core reset sampled at stamp reset_at, then a read-back."""
    address = lane_address(0, REG_SCALE)
    program.ring_write(address, value)
    program.sync(aligned=True)
    program.ring_read(address, reset_at=reset_at)
    program.idle(reset_at - 1)
    for _ in range(cycles):
        program.edge(rst_n=0)
    program.edge(rst_n=1)

    # NODE_STATUS may read 1 for three ring cycles after the release
    program.idle(40)
    program.sync()
    program.ring_read(address)
    program.sync()


def test_commit(path):
    rng = random.Random(4)
    program = Program()
    start(program)
    set_a = random_weights(rng)
    program.configure(0, set_a, scale=4096, numerology=0, grid=2, prefix_first=4, prefix_normal=4, symbols=4)
    program.configure(1, random_weights(rng), scale=4096, nco=0x3000, numerology=1, grid=2, prefix_first=2,
                      prefix_normal=2, symbols=2)
    program.configure(2, random_weights(rng), scale=5000, numerology=0, grid=1, prefix_first=2, prefix_normal=1,
                      symbols=6)
    program.sync()
    slot(program, rng, 80)

    # update split by a strobe: the old set stays
    set_b = random_weights(rng)
    for k in range(4):
        program.ring_write(lane_address(0, k), pack_weight(*set_b[k]))
    program.ring_read(lane_address(0, REG_COMMIT))
    program.sync()
    slot(program, rng, 80, subframe=0)

    # the rest of the update, armed: writes refused until the strobe takes the set whole
    for k in range(4, 8):
        program.ring_write(lane_address(0, k), pack_weight(*set_b[k]))
    program.ring_write(lane_address(0, REG_SCALE), 2048)
    program.ring_write(lane_address(0, REG_COMMIT), 1)
    program.ring_read(lane_address(0, REG_COMMIT))
    program.ring_write(lane_address(0, REG_SCALE), 9999)
    program.ring_write(lane_address(0, 3), pack_weight(100, -100))
    program.ring_write(lane_address(0, REG_GRID), 3)
    program.ring_write(lane_address(0, REG_SYMBOLS), 3)
    program.ring_read(lane_address(0, REG_SCALE))
    program.ring_read(lane_address(0, 3))
    program.ring_write(lane_address(0, REG_SHORT), 0)
    program.sync()
    slot(program, rng, 80, subframe=0)
    program.ring_read(lane_address(0, REG_COMMIT))

    # ring write while the tag is in flight
    program.configure(0, random_weights(rng), scale=8192, grid=1, prefix_first=3, prefix_normal=2, symbols=5)
    program.sync()
    vectors = [random_vector(rng) for _ in range(80)]
    program.send(vectors[:1], strobes={0: 0})
    program.idle(3)
    program.ring_write(lane_address(0, REG_GRID), 3)
    program.ring_write(lane_address(0, REG_SCALE), 1000)
    program.send(vectors[1:])
    program.settle()
    program.ring_read(lane_address(0, REG_GRID))
    program.sync()
    slot(program, rng, 80, subframe=0)
    program.ring_write(lane_address(0, REG_COMMIT), 1)
    program.sync()
    slot(program, rng, 80, subframe=0)

    # disarmed again before the strobe
    program.ring_write(lane_address(0, REG_SCALE), 700)
    program.ring_write(lane_address(0, REG_COMMIT), 1)
    program.ring_write(lane_address(0, REG_COMMIT), 0)
    program.ring_read(lane_address(0, REG_COMMIT))
    program.sync()
    slot(program, rng, 80, subframe=0)

    # 15 kHz lane and a set that changes numerology wait for a subframe strobe
    program.configure(1, random_weights(rng), scale=3000, nco=0x1234)
    program.configure(2, None, numerology=1, nco=0x0400, grid=1, prefix_first=1, prefix_normal=1, symbols=4)
    program.sync()
    slot(program, rng, 80, subframe=0)
    program.ring_read(lane_address(1, REG_COMMIT))
    program.ring_read(lane_address(2, REG_COMMIT))
    program.ring_read(lane_address(2, REG_STATUS))
    program.sync()
    slot(program, rng, 80, subframe=1)
    program.ring_read(lane_address(1, REG_COMMIT))
    program.ring_read(lane_address(2, REG_COMMIT))
    program.ring_read(lane_address(2, REG_STATUS))
    check_counters(program, overrun=0, read_drop=0)
    program.sync()
    program.write(path)


def test_numerology(path):
    rng = random.Random(5)
    program = Program()
    start(program)
    common = dict(grid=2, prefix_first=2, prefix_normal=2, symbols=3)
    program.configure(0, random_weights(rng), scale=4096, nco=0x0C00, numerology=0, **common)
    program.configure(1, random_weights(rng), scale=4096, nco=0x2400, numerology=1, **common)
    program.configure(2, random_weights(rng), scale=4096, nco=0xF100, numerology=1, **common)
    program.sync()

    # strobes at vector indices 0, 111, 223, 336, 449 and 559 of one stream
    schedule = [(0, 111, 1), (111, 223, 0), (223, 336, 1), (336, 449, 1), (449, 559, 0), (559, 680, 1)]
    updates = {
        0: [(0, 1), (1, 0), (2, None)],
        2: [(0, 0), (1, 1)],
        3: [(0, 1), (1, 0)],
    }
    vectors = [random_vector(rng) for _ in range(680)]
    for number, (first, last, subframe) in enumerate(schedule):
        program.send(vectors[first:last], strobes={0: subframe})
        program.settle()
        for lane, numerology in updates.get(number, []):
            if numerology is None:
                program.configure(lane, random_weights(rng), scale=5000)
            else:
                program.configure(lane, None, numerology=numerology, scale=rng.randint(2000, 8000))
        for lane in range(3):
            program.ring_read(lane_address(lane, REG_STATUS))
            program.ring_read(lane_address(lane, REG_COMMIT))
        program.sync()
    check_counters(program, overrun=0, read_drop=0, short=[0, 0, 0])
    program.sync()

    # slots of exactly 199 vectors in every set, so the sample before each tag is still in the lane at the apply
    sets = [
        dict(numerology=0, prefix_first=7, grid=8, symbols=3, prefix_normal=0),
        dict(numerology=1, prefix_first=4, grid=4, symbols=3, prefix_normal=0),
        dict(numerology=0, prefix_first=71, grid=16, symbols=1, prefix_normal=0),
        dict(numerology=1, prefix_first=36, grid=8, symbols=1, prefix_normal=0),
    ]
    choice = [0, 1, 2]
    for lane in range(3):
        program.configure(lane, random_weights(rng), scale=4096, nco=rng.randint(0, 0xFFFF), **sets[choice[lane]])
    program.sync()
    for number in range(10):
        vectors = [random_vector(rng) for _ in range(199)]
        program.send(vectors[:4], strobes={0: 1})
        if number < 9:
            lane = number % 3
            choice[lane] = (choice[lane] + 1) % 4
            program.configure(lane, random_weights(rng) if number % 2 else None, scale=rng.randint(2000, 8000),
                              nco=rng.randint(0, 0xFFFF), **sets[choice[lane]])
        program.send(vectors[4:])
    program.settle()
    check_counters(program, overrun=0, read_drop=0, short=[0, 0, 0])
    program.sync()
    program.write(path)


def test_reads(path, plan=None):
    rng = random.Random(6)
    program = Program()
    start(program)
    program.configure(0, random_weights(rng), scale=4096, numerology=0, grid=257, prefix_first=4, prefix_normal=300,
                      symbols=3)
    program.configure(1, random_weights(rng), scale=4096, nco=0x5000, numerology=1, grid=3, prefix_first=2,
                      prefix_normal=30, symbols=31)
    program.configure(2, random_weights(rng), scale=4096, numerology=0, grid=2, prefix_first=0, prefix_normal=40,
                      symbols=31)
    program.sync()

    # reads before any symbol, outside the grid and beyond the lanes
    program.edge(read=(0, 0))
    program.edge(read=(3, 0))
    program.edge(read=(2, 511))
    program.settle()
    check_counters(program, read_drop=2)
    program.sync()

    vectors = [random_vector(rng) for _ in range(2 * (257 * 8 + 300) + 60)]
    symbol = 4 + 257 * 8
    program.send(vectors[:symbol + 100], strobes={0: 1})
    program.settle()

    # late burst on lane 0 over the next symbol's first words, with collisions
    program.autoread = False
    addresses = [0, 256, 1, 257 - 1, 2, 300, 0, 256]
    position = 0
    for index in range(symbol + 100, symbol + 300 + 40):
        for cycle in range(8):
            read = (0, addresses[position % len(addresses)])
            position += 1
            if cycle == 7:
                program.edge(1, vectors[index], read=read)
            else:
                program.edge(read=read)
    program.settle()
    program.autoread = True
    program.send(vectors[symbol + 340:symbol + 400])
    program.settle()
    drops = program.model.read_drop_count
    check_counters(program, read_drop=drops)
    program.sync()

    # back-to-back symbols with reads aimed at the SRAM edges of word writes
    program.configure(0, None, grid=257, prefix_first=0, prefix_normal=0, symbols=3)
    program.configure(2, None, grid=1, prefix_first=0, prefix_normal=0, symbols=31)
    program.sync()
    program.autoread = False
    writes = []
    model_write = program.model.write_word

    def logged_write(lane, address, word, first, last, grid):
        writes.append((program.model.edge, program.model.lanes.index(lane), address))
        model_write(lane, address, word, first, last, grid)

    if plan is None:
        program.model.write_word = logged_write
    plan = plan or {}
    for index in range(3 * 2056 + 4):
        for cycle in range(8):
            read = plan.get(program.model.edge + 1)
            if cycle == 7:
                program.edge(1, vectors[index % len(vectors)], slot_strobe=int(index == 0), slot_subframe=1, read=read)
            else:
                program.edge(read=read)
    program.settle()
    program.model.write_word = model_write
    drops = program.model.read_drop_count
    check_counters(program, read_drop=drops)
    program.sync()
    program.write(path)
    return writes


def aimed_reads(writes):
    """Reads sampled two edges before word writes: same SRAM, other SRAM, another lane, same word."""
    plan = {}
    for number, (edge, lane, address) in enumerate(writes):
        if lane == 0 and not (address < 4 or address > 252):
            continue
        choice = number % 4
        if choice == 0:
            read = (lane, address ^ 1 if lane == 0 else 0)
        elif choice == 1:
            read = (lane, 256 if address < 256 else 0)
        elif choice == 2:
            read = (1 if lane != 1 else 0, 0)
        else:
            read = (lane, address)
        plan[edge - 2] = read
    return plan


def test_arith(path):
    rng = random.Random(7)
    program = Program()
    start(program)
    short = dict(grid=2, prefix_first=0, prefix_normal=0, symbols=1)
    most_negative = pack_vector([(-32768, -32768)] * 8)
    most_positive = pack_vector([(32767, 32767)] * 8)
    mixed = pack_vector([(-32768, 32767), (32767, -32768)] * 4)

    cases = [
        ([(-512, -512)] * 8, [(-512, 511)] * 8, [(511, -512)] * 8, 0xFFFF, 1, 2048, [most_negative]),
        ([(511, 511)] * 8, [(-512, -512)] * 8, [(511, -512)] * 8, 1, 0xFFFF, 0x8000, [most_positive]),
        ([(-512, 0)] * 8, [(0, -512)] * 8, [(-512, -512)] * 8, 2048, 2047, 2049, [most_negative, mixed]),
        ([(0, 0)] * 3 + [(-512, 511)] + [(0, 0)] * 4, [(-512, -512)] + [(0, 0)] * 7, [(0, 0)] * 7 + [(511, 511)],
         16384, 16384, 0xFFFF, [most_negative, most_positive, mixed]),
        (None, None, None, 0x7FFF, 0x8001, 1, None),
    ]
    for weights0, weights1, weights2, scale0, scale1, scale2, pattern in cases:
        if weights0 is None:
            weights0, weights1, weights2 = random_weights(rng), random_weights(rng), random_weights(rng)
        program.configure(0, weights0, scale=scale0, numerology=0, **short)
        program.configure(1, weights1, scale=scale1, nco=0x2000, numerology=1, **short)
        program.configure(2, weights2, scale=scale2, numerology=0, **short)
        program.sync()
        if pattern is None:
            vectors = [random_vector(rng) for _ in range(40)]
        else:
            vectors = [pattern[index % len(pattern)] if index % 5 else random_vector(rng) for index in range(40)]
        program.send(vectors, strobes={0: 1})
        program.settle()

    # full scale at 45 degrees and alternating full scale through the half-band
    for nco, pattern in [(0x2000, [most_positive]), (0xE000, [most_negative]), (0x2000, [most_positive, most_negative]),
                         (0x6000, [most_negative, most_positive]), (0x0000, [most_positive, most_negative])]:
        for lane in range(3):
            program.configure(lane, [(511, 0)] * 8 if lane != 2 else [(0, -512)] * 8, scale=0xFFFF, nco=nco,
                              numerology=1, **short)
        program.sync()
        vectors = [pattern[index % len(pattern)] for index in range(40)]
        program.send(vectors, strobes={0: 1})
        program.settle()
    check_counters(program, overrun=0, read_drop=0)
    program.sync()

    # inputs that put both rotator sums on a rounding boundary, so an error of one in any product shows
    for increment in (0x0D40, 0x3A7C, 0xF00D):
        for lane in range(3):
            program.configure(lane, [(-512, 0)] + [(0, 0)] * 7, scale=32768, nco=increment, numerology=1, **short)
        program.sync()
        vectors = [pack_vector([(-value_i, -value_q)] + [(0, 0)] * 7)
                   for value_i, value_q in rotator_boundaries(rng, increment, 40)]
        program.send(vectors, strobes={0: 1})
        program.settle()
    check_counters(program, overrun=0, read_drop=0)
    program.sync()
    program.write(path)


def rotator_boundaries(rng, increment, count):
    """Requantizer outputs (the bench drives their negatives) whose rotated sums sit on a rounding boundary."""
    values = []
    for n in range(count):
        phase = n * increment & 0xFFFF
        angle = phase >> 6
        s = sine(angle)
        c = sine((angle + 256) & 0x3FF)
        det = (c * c + s * s) % (1 << 15)
        if det % 2 == 0:
            values.append((rng.randint(-32767, 32767), rng.randint(-32767, 32767)))
            continue
        target_i = 0x3FFF if n % 4 in (0, 1) else 0x4000
        target_q = 0x3FFF if n % 4 in (0, 2) else 0x4000
        inverse = pow(det, -1, 1 << 15)
        value_i = inverse * (c * target_i + s * target_q) % (1 << 15)
        value_q = inverse * (-s * target_i + c * target_q) % (1 << 15)
        value_i -= rng.choice((0, 1 << 15))
        value_q -= rng.choice((0, 1 << 15))
        assert (value_i * c - value_q * s) % (1 << 15) == target_i
        assert (value_i * s + value_q * c) % (1 << 15) == target_q
        values.append((value_i if value_i != -32768 else 0, value_q if value_q != -32768 else 0))
    return values


def test_strobe(path):
    rng = random.Random(8)
    program = Program()
    start(program)
    program.configure(0, random_weights(rng), scale=4096, numerology=0, grid=1, prefix_first=3, prefix_normal=1,
                      symbols=4)
    program.configure(1, random_weights(rng), scale=4096, nco=0x0F00, numerology=1, grid=1, prefix_first=3,
                      prefix_normal=0, symbols=2)
    program.configure(2, random_weights(rng), scale=4096, numerology=0, grid=2, prefix_first=0, prefix_normal=0,
                      symbols=2)
    program.sync()

    def vectors(count):
        return [random_vector(rng) for _ in range(count)]

    # normal slots of 38 vectors
    program.send(vectors(38), strobes={0: 1})
    program.send(vectors(38), strobes={0: 1})
    program.settle()

    # overrun on the strobe's vector: the tag rides the next accepted one
    program.send(vectors(38), strobes={0: 1})
    program.send(vectors(39), strobes={0: 1}, drops={0})
    program.settle()
    check_counters(program, overrun=1)
    program.sync()

    # strobe a cycle before its vector, and a strobe held over idle cycles
    program.idle(7)
    program.edge(slot_strobe=1, slot_subframe=1)
    program.edge(1, random_vector(rng))
    program.send(vectors(37))
    program.idle(20)
    program.edge(slot_strobe=1, slot_subframe=0)
    program.idle(9)
    program.edge(slot_strobe=1, slot_subframe=1)
    program.idle(30)
    program.send(vectors(38))
    program.settle()

    # a vector dropped in the slot breaks its last symbol
    program.send(vectors(38), strobes={0: 1}, drops={20})
    program.send(vectors(38), strobes={0: 1})
    program.settle()
    check_counters(program, overrun=1, short=[1, 0, 0])
    program.sync()

    # strobe on a vector that is itself dropped, with the strobe bit set again before the next one
    program.send(vectors(38), strobes={0: 1})
    program.send(vectors(38), strobes={0: 1, 1: 0}, drops={1})
    program.settle()
    check_counters(program, overrun=1, short=[lane.short_symbols for lane in program.model.lanes], read_drop=0)
    program.sync()

    # a tag every second vector breaks every symbol
    for lane in range(3):
        program.configure(lane, None, grid=4, prefix_first=0, prefix_normal=0, symbols=2)
    program.sync()
    program.send(vectors(82), strobes={index: 1 for index in range(0, 82, 2)})
    program.settle()
    assert all(lane.short_symbols >= 40 for lane in program.model.lanes)
    check_counters(program, overrun=0, short=[lane.short_symbols for lane in program.model.lanes], read_drop=0)
    program.sync()

    # counters stop at 0xFFFF
    program.hold(75000, random_vector(rng), read=(0, 511))
    program.settle()
    check_counters(program, overrun=0xFFFF, read_drop=0xFFFF)
    program.sync()
    program.write(path)


def test_ring(path):
    program = Program()
    start(program)

    # node registers
    program.ring_read(0x000)
    program.ring_read(0x001)
    program.ring_write(0x000, 0xFFFFFFFF)
    program.ring_write(0x001, 0x1)

    # reset values, then every field written with all ones
    for lane in range(3):
        for offset in range(0x12):
            program.ring_read(lane_address(lane, offset))
    program.ring_read(LANES)
    program.ring_read(OVERRUN_COUNT)
    program.ring_read(READ_DROP_COUNT)
    program.sync()
    for lane in range(3):
        for offset in range(0x0F):
            program.ring_write(lane_address(lane, offset), 0xFFFFFFFF)
        for offset in range(0x12):
            program.ring_read(lane_address(lane, offset))
        for offset in range(0x0F):
            program.ring_write(lane_address(lane, offset), 0x5555AAAA ^ (lane * 0x01010101))
        for offset in range(0x12):
            program.ring_read(lane_address(lane, offset))
        program.sync()

    # field limits
    for value, lane in [(0, 0), (513, 1), (1023, 2), (1, 0), (512, 1), (0x200, 2)]:
        program.ring_write(lane_address(lane, REG_GRID), value)
        program.ring_read(lane_address(lane, REG_GRID))
    for value, lane in [(0, 0), (31, 1), (0x20, 2), (1, 2)]:
        program.ring_write(lane_address(lane, REG_SYMBOLS), value)
        program.ring_read(lane_address(lane, REG_SYMBOLS))
    program.sync()

    # refused addresses and read-only registers
    for address in [0x002, 0x00F, 0x013, 0x0FF, 0x112, 0x11F, 0x132, 0x15E, 0x160, 0x16F, 0x17F, 0x1A0, 0x2FF,
                    0x300, 0x3FF]:
        program.ring_read(address)
        program.ring_write(address, 0x13572468)
    program.ring_write(LANES, 4)
    program.ring_write(lane_address(1, REG_STATUS), 3)
    program.ring_read(LANES)
    program.sync()

    # commit arms and disarms, writes refused while armed
    program.ring_write(lane_address(2, REG_COMMIT), 0xFFFFFFFE)
    program.ring_read(lane_address(2, REG_COMMIT))
    program.ring_write(lane_address(2, REG_COMMIT), 3)
    program.ring_read(lane_address(2, REG_COMMIT))
    for offset in range(0x0F):
        program.ring_write(lane_address(2, offset), 0x77)
    program.ring_write(lane_address(2, REG_SHORT), 1)
    program.ring_write(lane_address(2, REG_COMMIT), 0)
    program.ring_write(lane_address(2, REG_SCALE), 0x77)
    program.ring_read(lane_address(2, REG_SCALE))
    program.sync()

    # frames for other nodes and responses pass with one cycle of delay
    for hop in range(1, 16):
        program.frame(write=hop & 1, address=0x3C0 + hop, data=0x01000000 * hop + 0x5A, hop=hop)
    for resp in (1, 2, 3):
        for hop in (0, 5, 15):
            program.frame(write=1, address=0x011, data=0xA5A50000 | hop, hop=hop, resp=resp)
    program.frame(valid=0, write=1, address=0x000, hop=0)
    program.ring_read(0x000)
    program.sync()

    # a second request while the node waits gets an error in its own slot
    program.ring_read(lane_address(0, REG_PREFIX_FIRST), nowait=1)
    program.ring_read(lane_address(1, REG_SCALE), busy=True)
    program.ring_write(lane_address(1, REG_SCALE), 0x99, busy=True)
    program.ring_idle(20)
    program.ring_read(lane_address(1, REG_SCALE))

    # frames passing through go ahead of the response
    program.ring_write(lane_address(0, REG_NCO), 0xBEEF, nowait=1)
    for hop in range(1, 12):
        program.frame(address=0x100 + hop, data=hop, hop=hop)
    program.ring_idle(20)
    program.ring_read(lane_address(0, REG_NCO))
    program.sync()
    program.write(path)


TESTS = {
    "workload": test_workload,
    "latency": test_latency,
    "reset": test_reset,
    "commit": test_commit,
    "numerology": test_numerology,
    "reads": lambda path: test_reads(path, aimed_reads(test_reads(path))),
    "arith": test_arith,
    "strobe": test_strobe,
    "ring": test_ring,
}


def main():
    names = sys.argv[1:] or sorted(TESTS)
    for name in names:
        TESTS[name](os.path.join(HERE, name + ".hex"))


if __name__ == "__main__":
    main()
