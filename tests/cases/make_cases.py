#!/usr/bin/env python3
"""Writes the testbench programs tests/cases/<test>.hex from the reference model."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from bfc_model import (REG_COMMIT, REG_GRID, REG_NCO, REG_PREFIX_FIRST, REG_PREFIX_NORMAL,  # noqa: E402
                       REG_SCALE, REG_SHORT, REG_STATUS, REG_SYMBOLS, lane_address, pack_vector,
                       pack_weight, sine)
from program import (ALIGNED_STAMPS, CAPTURE_OVERRUN, MEASURE_LATENCY_15KHZ, MEASURE_LATENCY_30KHZ,  # noqa: E402
                     MEASURE_READ_LATENCY, MEASURE_WINDOW_END, MEASURE_WINDOW_START, Program)

NODE_ID = 0x000
NODE_STATUS = 0x001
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


def test_workload(path, lanes=3):
    rng = random.Random(1)
    program = Program(lanes)
    start(program)
    program.configure(0, random_weights(rng), scale=4096, numerology=0, grid=512, prefix_first=352, prefix_normal=288,
                      symbols=14)
    program.configure(1, random_weights(rng), scale=4096, nco=0x0A3D, numerology=1, grid=512, prefix_first=320,
                      prefix_normal=288, symbols=7)
    if lanes == 4:

        # every lane's grid reaches its second SRAM
        program.configure(2, random_weights(rng), scale=6000, numerology=0, grid=300, prefix_first=32,
                          prefix_normal=24, symbols=31)
        program.configure(3, random_weights(rng), scale=5000, nco=0xF5C3, numerology=1, grid=272, prefix_first=40,
                          prefix_normal=36, symbols=7)
    else:
        program.configure(2, random_weights(rng), scale=6000, numerology=0, grid=64, prefix_first=32,
                          prefix_normal=24, symbols=31)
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
    if lanes == 4:
        program.ring_read(lane_address(3, REG_STATUS))
    program.sync()
    program.write(path)


def test_latency(path, lanes=3):
    rng = random.Random(2)
    program = Program(lanes)
    start(program)
    program.configure(0, random_weights(rng), scale=4096, numerology=0, grid=1, prefix_first=0, prefix_normal=0,
                      symbols=1)
    program.configure(1, random_weights(rng), scale=4096, nco=0x1000, numerology=1, grid=1, prefix_first=0,
                      prefix_normal=0, symbols=1)
    markers = {7: 0, 14: 1}
    if lanes == 4:

        # Lanes 2 and 3 are measured as well, each with a prefix that puts its last sample on a vector of its own.
        program.configure(2, random_weights(rng), scale=4096, numerology=0, grid=1, prefix_first=2, prefix_normal=0,
                          symbols=1)
        program.configure(3, random_weights(rng), scale=4096, nco=0xE800, numerology=1, grid=1, prefix_first=1,
                          prefix_normal=0, symbols=1)
        markers.update({9: 2, 16: 3})
    else:
        program.configure(2, random_weights(rng), scale=4096, numerology=0, grid=1, prefix_first=0, prefix_normal=0,
                          symbols=1)
    program.sync()

    program.measure(MEASURE_LATENCY_30KHZ, lane=0, marker=0, expected=22)
    program.measure(MEASURE_LATENCY_15KHZ, lane=1, marker=1, expected=22)
    if lanes == 4:
        program.measure(MEASURE_LATENCY_30KHZ, lane=2, marker=2, expected=22)
        program.measure(MEASURE_LATENCY_15KHZ, lane=3, marker=3, expected=22)
    vectors = [random_vector(rng) for _ in range(24)]
    program.autoread = False
    program.send(vectors, strobes={0: 1}, markers=markers)
    program.settle()
    program.measure(MEASURE_READ_LATENCY, expected=5)
    program.edge(read=(0, 0, True))
    program.idle(3)
    program.edge(read=(1, 0))
    program.edge(read=(2, 0))
    if lanes == 4:
        program.edge(read=(3, 0))
    program.edge(read=(0, 1))
    program.settle()
    if lanes == 4:

        # a status read of lane 3 measured alone, then codes that name no lane, none of them counted
        program.measure(MEASURE_READ_LATENCY, expected=5)
        program.edge(read=(program.status_code, 3, True))
        program.idle(3)
        for code in (5, 6, 7):
            program.edge(read=(code, code - 4))
        program.edge(read=(program.status_code, 4))
        program.settle()
    check_counters(program, overrun=0, read_drop=1)
    program.sync()
    program.write(path)


def configure_short(program, rng):
    lanes = program.lanes
    program.configure(0, random_weights(rng), scale=4096, numerology=0, grid=4, prefix_first=8, prefix_normal=8,
                      symbols=30)
    program.configure(1, random_weights(rng), scale=4096, nco=0x0800, numerology=1, grid=2, prefix_first=4,
                      prefix_normal=4, symbols=30)
    program.configure(2, random_weights(rng), scale=3000, numerology=0, grid=3, prefix_first=5, prefix_normal=6,
                      symbols=30)
    if lanes == 4:
        program.configure(3, random_weights(rng), scale=3500, nco=0xF800, numerology=1, grid=5, prefix_first=3,
                          prefix_normal=2, symbols=30)


def test_reset(path, lanes=3):
    rng = random.Random(3)
    program = Program(lanes)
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
            program.ring_read(NODE_STATUS)
            program.frame(write=1, address=0x155, data=0x1234, hop=3)
            program.ring_write(lane_address(1, REG_GRID), 7)
            program.ring_read(NODE_ID)
    program.clear_reads()

    # the first cycles after release
    program.edge(rst_n=1)
    program.edge(1, vectors[160], read=(0, 0))
    program.edge(1, vectors[161], read=(1, 0))
    program.edge(1, vectors[162], read=(3, 0) if lanes == 4 else None)
    program.settle()
    check_counters(program, overrun=1, read_drop=2 if lanes == 4 else 1)
    program.ring_read(lane_address(0, REG_SCALE))
    program.ring_read(lane_address(1, REG_GRID))
    program.ring_read(lane_address(2, REG_COMMIT))
    program.ring_read(lane_address(0, REG_STATUS))
    if lanes == 4:
        program.ring_read(lane_address(3, REG_NCO))
        program.ring_read(lane_address(3, REG_STATUS))
    program.ring_read(NODE_STATUS)
    program.sync()

    # ring reset alone, with core traffic running
    configure_short(program, rng)
    program.sync()
    program.send(vectors[:30], strobes={0: 1})
    program.ring_read(NODE_ID)
    program.ring_reset(0)
    program.ring_read(NODE_ID)
    program.ring_idle(1)
    program.ring_read(NODE_ID)
    program.frame(write=0, address=0x010, hop=2)
    program.ring_idle(3)
    program.ring_read(lane_address(0, REG_SCALE))
    program.ring_idle(2)
    program.ring_reset(1)
    program.ring_read(NODE_ID)

    # NODE_STATUS bit 1 set by the ring reset, then cleared by its read
    program.ring_read(NODE_STATUS)
    program.ring_read(NODE_STATUS)
    program.ring_read(NODE_ID)
    program.frame(write=1, address=0x2A, data=0xCAFE, hop=1)
    program.send(vectors[30:120])
    program.settle()
    program.ring_read(lane_address(0, REG_SCALE))
    program.ring_read(lane_address(1, REG_NCO))
    program.ring_read(lane_address(2, REG_PREFIX_NORMAL))
    if lanes == 4:
        program.ring_read(lane_address(3, REG_SYMBOLS))
    program.sync()
    program.send(vectors[120:200], strobes={0: 1})
    program.settle()
    check_counters(program, overrun=0, read_drop=0)
    program.sync()

    # short core resets at five phases of ring_clk, the ring idle
    for phase in (1, 3, 5, 7, 9):
        short_reset_at_phase(program, phase)

    # vector accepted at m + 1, then one at n + 2, which the reset lets through
    program.edge(rst_n=0)
    program.edge(1, vectors[200], rst_n=0)
    core_reset(program, cycles=2)
    program.edge()
    program.edge(1, vectors[201])
    program.settle()
    check_counters(program, overrun=0)
    program.sync()

    # strobe at m + 1, cleared by the reset, so the lanes start only at the next strobe. With the reset
    # values (P1 = 352) a tag on the first vector would put vectors 352 to 359 into symbol 0, and the
    # strobe after them would break it.
    untagged = [random_vector(rng) for _ in range(360)]
    program.edge(rst_n=0)
    program.edge(slot_strobe=1, slot_subframe=1, rst_n=0)
    core_reset(program, cycles=2)
    program.edge()
    program.edge(1, untagged[0])
    program.send(untagged[1:])
    program.send(vectors[200:210], strobes={0: 1})
    program.settle()
    check_counters(program, short=[0] * lanes)
    program.sync()

    # vector dropped at m + 1, not counted
    program.edge(1, vectors[202])
    program.idle(2)
    program.edge(rst_n=0)
    program.edge(1, vectors[203], rst_n=0)
    core_reset(program, cycles=2)
    program.settle()
    check_counters(program, overrun=0)
    program.sync()

    # core reset while a ring read waits for the core
    program.ring_write(lane_address(0, REG_SCALE), 0x4321)
    program.ring_read(NODE_STATUS)
    program.sync()
    program.ring_read(lane_address(0, REG_SCALE), reset_at=2)
    program.idle(1)
    core_reset(program, cycles=60)
    program.idle(4)
    program.sync()
    program.ring_read(NODE_STATUS)
    program.ring_read(lane_address(0, REG_SCALE))
    program.ring_read(lane_address(0, REG_PREFIX_FIRST))
    if lanes == 4:
        program.ring_read(lane_address(3, REG_GRID))
    program.ring_read(LANES)
    program.sync()

    # core reset before the core takes the read
    access_cut_by_reset(program, 0x1357, reset_at=15, cycles=60)

    # core reset after the core acknowledges, before the node sees it
    access_cut_by_reset(program, 0x2468, reset_at=20, cycles=4)

    # core reset after the node has seen the acknowledge
    access_cut_by_reset(program, 0x0ACE, reset_at=24, cycles=4)

    # short core reset in effect when the node samples a write
    access_cut_by_reset(program, 0x3579, reset_at=10, cycles=4, write=True)

    # short core reset 1.15 ns after the node samples a write
    access_cut_by_reset(program, 0x468A, reset_at=14, cycles=4, write=True)

    # core reset after the core acknowledges a write, before the node sees it
    access_cut_by_reset(program, 0x5BCD, reset_at=20, cycles=4, write=True)

    # core reset after the node has seen the acknowledge of a write
    access_cut_by_reset(program, 0x6DEF, reset_at=24, cycles=4, write=True)
    if lanes == 4:

        # core reset before the core takes a read, with frames passing until the error response can go
        access_cut_by_reset(program, 0x2B3C, reset_at=15, cycles=60, passing=8)
    program.write(path)


def core_reset(program, cycles):
    for _ in range(cycles):
        program.edge(rst_n=0)
    program.edge(rst_n=1)


def short_reset_at_phase(program, phase):
    """A 4-cycle core reset sampled from stamp phase on after an aligned sync, then NODE_STATUS and a lane register.

    The node samples at 4.85 + 10 k ns after the sync, so a reset from stamp 3 to 8 ends between two ring
    edges and shows in NODE_STATUS only through the core's hold of its reset indication.
    """
    address = lane_address(0, REG_SCALE)
    program.ring_write(address, 0x1000 + phase)
    program.ring_read(NODE_STATUS)
    program.sync(aligned=True)
    program.idle(phase - 1)
    core_reset(program, cycles=4)
    program.sync()
    program.ring_read(NODE_STATUS)
    program.ring_read(NODE_STATUS)
    program.ring_read(address)
    program.sync()


def access_cut_by_reset(program, value, reset_at, cycles, write=False, passing=0):
    """A read or write of lane 0's SCALE at a known ring phase, a core reset sampled low from stamp reset_at,
    then NODE_STATUS and a read-back. passing: frames for other nodes right behind the request, which hold
    its response back until the first empty slot."""
    address = lane_address(0, REG_SCALE)
    if write:
        program.ring_read(NODE_STATUS)
        program.sync(aligned=True)
        program.ring_write(address, value, reset_at=reset_at)
    else:
        program.ring_write(address, value)
        program.ring_read(NODE_STATUS)
        program.sync(aligned=True)
        program.ring_read(address, reset_at=reset_at, nowait=int(passing > 0))
    for hop in range(1, passing + 1):
        program.frame(address=0x3A0 + hop, data=0x7E000000 | hop, hop=hop)
    program.idle(reset_at - 1)
    core_reset(program, cycles)
    program.sync()
    program.ring_read(NODE_STATUS)
    program.ring_read(address)
    program.sync()


def test_commit(path, lanes=3):
    rng = random.Random(4)
    program = Program(lanes)

    # at four lanes the commit cases run on lane 3
    subject = 3 if lanes == 4 else 0
    start(program)
    set_a = random_weights(rng)
    program.configure(subject, set_a, scale=4096, numerology=0, grid=2, prefix_first=4, prefix_normal=4, symbols=4)
    program.configure(1, random_weights(rng), scale=4096, nco=0x3000, numerology=1, grid=2, prefix_first=2,
                      prefix_normal=2, symbols=2)
    program.configure(2, random_weights(rng), scale=5000, numerology=0, grid=1, prefix_first=2, prefix_normal=1,
                      symbols=6)
    if lanes == 4:
        program.configure(0, random_weights(rng), scale=4096, numerology=0, grid=2, prefix_first=4, prefix_normal=4,
                          symbols=4)
    program.sync()
    slot(program, rng, 80)

    # update split by a strobe: the old set stays
    set_b = random_weights(rng)
    for k in range(4):
        program.ring_write(lane_address(subject, k), pack_weight(*set_b[k]))
    program.ring_read(lane_address(subject, REG_COMMIT))
    program.sync()
    slot(program, rng, 80, subframe=0)

    # the rest of the update, armed: writes refused until the strobe takes the set whole
    for k in range(4, 8):
        program.ring_write(lane_address(subject, k), pack_weight(*set_b[k]))
    program.ring_write(lane_address(subject, REG_SCALE), 2048)
    program.ring_write(lane_address(subject, REG_COMMIT), 1)
    program.ring_read(lane_address(subject, REG_COMMIT))
    program.ring_write(lane_address(subject, REG_SCALE), 9999)
    program.ring_write(lane_address(subject, 3), pack_weight(100, -100))
    program.ring_write(lane_address(subject, REG_GRID), 3)
    program.ring_write(lane_address(subject, REG_SYMBOLS), 3)
    program.ring_read(lane_address(subject, REG_SCALE))
    program.ring_read(lane_address(subject, 3))
    program.ring_write(lane_address(subject, REG_SHORT), 0)
    program.sync()
    slot(program, rng, 80, subframe=0)
    program.ring_read(lane_address(subject, REG_COMMIT))

    # ring write while the tag is in flight
    program.configure(subject, random_weights(rng), scale=8192, grid=1, prefix_first=3, prefix_normal=2, symbols=5)
    program.sync()
    vectors = [random_vector(rng) for _ in range(80)]
    program.send(vectors[:1], strobes={0: 0})
    program.idle(3)
    program.ring_write(lane_address(subject, REG_GRID), 3)
    program.ring_write(lane_address(subject, REG_SCALE), 1000)
    program.send(vectors[1:])
    program.settle()
    program.ring_read(lane_address(subject, REG_GRID))
    program.sync()
    slot(program, rng, 80, subframe=0)
    program.ring_write(lane_address(subject, REG_COMMIT), 1)
    program.sync()
    slot(program, rng, 80, subframe=0)

    # disarmed again before the strobe
    program.ring_write(lane_address(subject, REG_SCALE), 700)
    program.ring_write(lane_address(subject, REG_COMMIT), 1)
    program.ring_write(lane_address(subject, REG_COMMIT), 0)
    program.ring_read(lane_address(subject, REG_COMMIT))
    program.sync()
    slot(program, rng, 80, subframe=0)

    # 15 kHz lane and a set that changes numerology wait for a subframe strobe
    program.configure(1, random_weights(rng), scale=3000, nco=0x1234)
    program.configure(2, None, numerology=1, nco=0x0400, grid=1, prefix_first=1, prefix_normal=1, symbols=4)
    changed = (2, 0) if lanes == 4 else (2,)
    if lanes == 4:
        program.configure(0, None, numerology=1, nco=0x0600, grid=1, prefix_first=2, prefix_normal=1, symbols=3)
    program.sync()
    slot(program, rng, 80, subframe=0)
    program.ring_read(lane_address(1, REG_COMMIT))
    for lane in changed:
        program.ring_read(lane_address(lane, REG_COMMIT))
        program.ring_read(lane_address(lane, REG_STATUS))
    program.sync()
    slot(program, rng, 80, subframe=1)
    program.ring_read(lane_address(1, REG_COMMIT))
    for lane in changed:
        program.ring_read(lane_address(lane, REG_COMMIT))
        program.ring_read(lane_address(lane, REG_STATUS))
    check_counters(program, overrun=0, read_drop=0)
    program.sync()

    # 15 kHz lanes apply sets with PREFIX_FIRST below 5, so symbol 0 draws on the old set's half-band history
    program.configure(1, random_weights(rng), scale=5000, nco=0x2A00, prefix_first=0)
    program.configure(2, random_weights(rng), scale=3500, nco=0xD400, prefix_first=3)
    program.sync()
    slot(program, rng, 80, subframe=1)
    program.sync()

    # COMMIT against a tag on the lane under test, which is eligible at every tag. The order is free from the edge that
    # samples the request to the one that sends the response, so each tag below lies outside that window:
    # after an aligned sync the request is sampled at 14.85 ns and answered by 94.85 ns.
    commit_against_tag(program, rng, subject, scale=1500, commit=1, armed=False, tag_first=True)
    commit_against_tag(program, rng, subject, scale=2500, commit=1, armed=False, tag_first=False)
    commit_against_tag(program, rng, subject, scale=3500, commit=0, armed=True, tag_first=True)
    commit_against_tag(program, rng, subject, scale=4500, commit=0, armed=True, tag_first=False)

    # ring reset cuts off a COMMIT response. The request is high for three ring cycles before the reset
    # takes effect, and the core takes a request within 11 ns of its sample (see the core reset windows),
    # so the write is certain here although the interface leaves it open in general.
    lane = program.model.lanes[subject]
    applies = lane.apply_count
    program.ring_write(lane_address(subject, REG_SCALE), 5500)
    program.sync(aligned=True)
    program.ring_write(lane_address(subject, REG_COMMIT), 1, cut=True)
    program.ring_reset(0)
    program.ring_idle(4)
    program.ring_reset(1)
    program.ring_idle(2)

    # tag at stamp 60, while the ring is still in reset and no access is open
    program.ring_open = False
    program.idle(52)
    slot(program, rng, 80, subframe=0)
    assert lane.apply_count == (applies + 1) & 0xFF and not lane.armed
    program.ring_read(lane_address(subject, REG_COMMIT))
    program.ring_read(lane_address(subject, REG_STATUS))
    program.ring_read(NODE_STATUS)
    check_counters(program, overrun=0, read_drop=0)
    program.sync()
    program.write(path)


def commit_against_tag(program, rng, subject, scale, commit, armed, tag_first):
    """The subject lane's COMMIT written with its request sampled after the tag's capture (tag_first) or
    answered before it, then COMMIT, SCALE and the apply count read back after the slot."""
    lane = program.model.lanes[subject]
    program.ring_write(lane_address(subject, REG_SCALE), scale)
    if armed:
        program.ring_write(lane_address(subject, REG_COMMIT), 1)
    applies = lane.apply_count
    program.sync(aligned=True)
    vectors = [random_vector(rng) for _ in range(80)]
    if tag_first:
        program.edge(1, vectors[0], slot_strobe=1)
        program.idle(2)
        assert program.stamp() < ALIGNED_STAMPS
        program.ring_write(lane_address(subject, REG_COMMIT), commit)
        program.send(vectors[1:])
    else:
        program.ring_write(lane_address(subject, REG_COMMIT), commit)
        program.idle(110)
        program.send(vectors, strobes={0: 0})
    program.settle()
    taken = armed if tag_first else commit
    assert lane.apply_count == (applies + taken) & 0xFF
    assert lane.armed == bool(tag_first and commit)
    program.ring_read(lane_address(subject, REG_COMMIT))
    program.ring_read(lane_address(subject, REG_SCALE))
    program.ring_read(lane_address(subject, REG_STATUS))
    program.sync()
    if lane.armed:
        slot(program, rng, 80, subframe=0)
        program.ring_read(lane_address(subject, REG_STATUS))
        program.sync()


def test_numerology(path, lanes=3):
    rng = random.Random(5)
    program = Program(lanes)
    start(program)
    common = dict(grid=2, prefix_first=2, prefix_normal=2, symbols=3)
    program.configure(0, random_weights(rng), scale=4096, nco=0x0C00, numerology=0, **common)
    program.configure(1, random_weights(rng), scale=4096, nco=0x2400, numerology=1, **common)
    program.configure(2, random_weights(rng), scale=4096, nco=0xF100, numerology=1, **common)
    if lanes == 4:
        program.configure(3, random_weights(rng), scale=4096, nco=0x1C00, numerology=0, **common)
    program.sync()

    # strobes at vector indices 0, 111, 223, 336, 449 and 559 of one stream
    schedule = [(0, 111, 1), (111, 223, 0), (223, 336, 1), (336, 449, 1), (449, 559, 0), (559, 680, 1)]
    updates = {
        0: [(0, 1), (1, 0), (2, None)],
        2: [(0, 0), (1, 1)],
        3: [(0, 1), (1, 0)],
    }
    if lanes == 4:

        # lane 3 goes to 15 kHz at the third strobe, back at the fourth, and to 15 kHz again at the sixth
        for number, numerology in ((0, 1), (2, 0), (3, 1)):
            updates[number].append((3, numerology))
    vectors = [random_vector(rng) for _ in range(680)]
    for number, (first, last, subframe) in enumerate(schedule):
        program.send(vectors[first:last], strobes={0: subframe})
        program.settle()
        for lane, numerology in updates.get(number, []):
            if numerology is None:
                program.configure(lane, random_weights(rng), scale=5000)
            else:
                program.configure(lane, None, numerology=numerology, scale=rng.randint(2000, 8000))
        for lane in range(lanes):
            program.ring_read(lane_address(lane, REG_STATUS))
            program.ring_read(lane_address(lane, REG_COMMIT))
        program.sync()
    check_counters(program, overrun=0, read_drop=0, short=[0] * lanes)
    program.sync()

    # slots of exactly 199 vectors in every set, so the sample before each tag is still in the lane at the apply
    sets = [
        dict(numerology=0, prefix_first=7, grid=8, symbols=3, prefix_normal=0),
        dict(numerology=1, prefix_first=4, grid=4, symbols=3, prefix_normal=0),
        dict(numerology=0, prefix_first=71, grid=16, symbols=1, prefix_normal=0),
        dict(numerology=1, prefix_first=36, grid=8, symbols=1, prefix_normal=0),
    ]
    choice = list(range(lanes))
    for lane in range(lanes):
        program.configure(lane, random_weights(rng), scale=4096, nco=rng.randint(0, 0xFFFF), **sets[choice[lane]])
    program.sync()
    for number in range(10):
        vectors = [random_vector(rng) for _ in range(199)]
        program.send(vectors[:4], strobes={0: 1})
        if number < 9:
            lane = number % lanes
            choice[lane] = (choice[lane] + 1) % 4
            program.configure(lane, random_weights(rng) if number % 2 else None, scale=rng.randint(2000, 8000),
                              nco=rng.randint(0, 0xFFFF), **sets[choice[lane]])
        program.send(vectors[4:])
    program.settle()
    check_counters(program, overrun=0, read_drop=0, short=[0] * lanes)
    program.sync()
    if lanes == 4:

        # Eligibility on every lane. A lane at 30 kHz takes a 30 kHz set at a tag without the subframe flag, and
        # a change of numerology either way waits for a tag with the flag. Each step gives the flag of its tag
        # and the set that each lane commits before it.
        steps = [(1, {0: 0, 1: 2, 2: 0, 3: 2}), (0, {0: 2, 1: 0, 2: 2, 3: 0}), (0, {0: 1, 1: 0, 2: 3, 3: 2}),
                 (1, {}), (0, {0: 0, 1: 1, 2: 2, 3: 0}), (0, {3: 2}), (1, {})]
        for flag, commits in steps:
            for lane, choice in commits.items():
                program.configure(lane, random_weights(rng), scale=rng.randint(2000, 8000), nco=rng.randint(0, 0xFFFF),
                                  **sets[choice])
            program.sync()
            program.send([random_vector(rng) for _ in range(199)], strobes={0: flag})
            program.settle()
            for lane in range(lanes):
                program.ring_read(lane_address(lane, REG_STATUS))
                program.ring_read(lane_address(lane, REG_COMMIT))
            program.sync()
        check_counters(program, overrun=0, read_drop=0, short=[0] * lanes)
        program.sync()
    program.write(path)


def test_reads(path, plan=None, lanes=3):
    rng = random.Random(6)
    program = Program(lanes)
    start(program)
    program.configure(0, random_weights(rng), scale=4096, numerology=0, grid=257, prefix_first=4, prefix_normal=300,
                      symbols=3)
    program.configure(1, random_weights(rng), scale=4096, nco=0x5000, numerology=1, grid=3, prefix_first=2,
                      prefix_normal=30, symbols=31)
    program.configure(2, random_weights(rng), scale=4096, numerology=0, grid=2, prefix_first=0, prefix_normal=40,
                      symbols=31)
    if lanes == 4:
        program.configure(3, random_weights(rng), scale=4096, numerology=0, grid=258, prefix_first=6,
                          prefix_normal=296, symbols=3)
    program.sync()

    # reads before any symbol, outside the grid and beyond the lanes. Lane code 3 is a status read at three
    # lanes and lane 3 at four, where codes 5 to 7 name no lane.
    program.edge(read=(0, 0))
    program.edge(read=(3, 0))
    program.edge(read=(2, 511))
    if lanes == 4:
        for code in (5, 6, 7):
            program.edge(read=(code, 0))
            program.edge(read=(code, 257))
    program.settle()
    check_counters(program, read_drop=3 if lanes == 4 else 2)
    program.sync()

    vectors = [random_vector(rng) for _ in range(2 * (257 * 8 + 300) + 60)]
    symbol = 4 + 257 * 8
    program.send(vectors[:symbol + 100], strobes={0: 1})
    program.settle()

    # late burst on lane 0 (and lane 3, in turns) over the next symbol's first words, with collisions. The
    # edge after a ready rise is left free for the status read that the testbench makes of every ready symbol.
    program.autoread = False
    addresses = [0, 256, 1, 257 - 1, 2, 300, 0, 256]
    position = 0
    rises = len(program.rises)
    for index in range(symbol + 100, symbol + 300 + 40):
        for cycle in range(8):
            read = None
            if len(program.rises) == rises:
                lane = 3 if lanes == 4 and position // len(addresses) % 2 else 0
                read = (lane, addresses[position % len(addresses)])
                position += 1
            rises = len(program.rises)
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
    if lanes == 4:
        program.configure(3, None, grid=258, prefix_first=4, prefix_normal=0, symbols=3)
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
        if lane in (0, 3) and not (address < 4 or address > 252):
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


def test_arith(path, lanes=3):
    rng = random.Random(7)
    program = Program(lanes)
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

    # lane 3 at 15 kHz with its own weights and reciprocals
    fourth = [
        ([(511, 511)] * 8, 0xFFFF),
        ([(-512, 511)] * 8, 1),
        ([(0, 511)] * 8, 0x8000),
        ([(0, 0)] * 5 + [(511, -512)] + [(0, 0)] * 2, 4096),
        (None, 0x4001),
    ]
    for number, (weights0, weights1, weights2, scale0, scale1, scale2, pattern) in enumerate(cases):
        if weights0 is None:
            weights0, weights1, weights2 = random_weights(rng), random_weights(rng), random_weights(rng)
        program.configure(0, weights0, scale=scale0, numerology=0, **short)
        program.configure(1, weights1, scale=scale1, nco=0x2000, numerology=1, **short)
        program.configure(2, weights2, scale=scale2, numerology=0, **short)
        if lanes == 4:
            weights3, scale3 = fourth[number]
            program.configure(3, weights3 or random_weights(rng), scale=scale3, nco=0xE000, numerology=1, **short)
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
        for lane in range(lanes):
            weights = {2: [(0, -512)] * 8, 3: [(-512, 0)] * 8}.get(lane, [(511, 0)] * 8)
            program.configure(lane, weights, scale=0xFFFF, nco=nco, numerology=1, **short)
        program.sync()
        vectors = [pattern[index % len(pattern)] for index in range(40)]
        program.send(vectors, strobes={0: 1})
        program.settle()
    check_counters(program, overrun=0, read_drop=0)
    program.sync()

    # inputs that put both rotator sums on a rounding boundary, so an error of one in any product shows
    for increment in (0x0D40, 0x3A7C, 0xF00D):
        for lane in range(lanes):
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


def test_strobe(path, lanes=3):
    rng = random.Random(8)
    program = Program(lanes)
    start(program)
    program.configure(0, random_weights(rng), scale=4096, numerology=0, grid=1, prefix_first=3, prefix_normal=1,
                      symbols=4)
    program.configure(1, random_weights(rng), scale=4096, nco=0x0F00, numerology=1, grid=1, prefix_first=3,
                      prefix_normal=0, symbols=2)
    program.configure(2, random_weights(rng), scale=4096, numerology=0, grid=2, prefix_first=0, prefix_normal=0,
                      symbols=2)
    if lanes == 4:
        program.configure(3, random_weights(rng), scale=4096, nco=0xF100, numerology=1, grid=1, prefix_first=2,
                          prefix_normal=1, symbols=2)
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
    check_counters(program, overrun=1, short=[1, 0, 0, 0][:lanes])
    program.sync()

    # strobe on a vector that is itself dropped, with the strobe bit set again before the next one
    program.send(vectors(38), strobes={0: 1})
    program.send(vectors(38), strobes={0: 1, 1: 0}, drops={1})
    program.settle()
    check_counters(program, overrun=1, short=[lane.short_symbols for lane in program.model.lanes], read_drop=0)
    program.sync()

    # strobe high at two edges, a vector accepted at the first: the next vector carries a second tag. It
    # breaks lane 2's symbol 0 (no prefix), and lane 0's half subframe of exactly 38 samples runs one short.
    program.send(vectors(38), strobes={0: 1})
    program.settle()
    check_counters(program, short=[lane.short_symbols for lane in program.model.lanes])
    program.sync()
    program.idle(7)
    program.edge(1, random_vector(rng), slot_strobe=1, slot_subframe=1)
    program.edge(slot_strobe=1, slot_subframe=1)
    program.send(vectors(37))
    program.send(vectors(38), strobes={0: 1})
    program.settle()
    check_counters(program, overrun=0, short=[1, 0, 1, 0][:lanes])
    program.sync()

    # a tag every second vector breaks every symbol
    for lane in range(lanes):
        program.configure(lane, None, grid=4, prefix_first=0, prefix_normal=0, symbols=2)
    program.sync()
    program.send(vectors(82), strobes={index: 1 for index in range(0, 82, 2)})
    program.settle()
    assert all(lane.short_symbols >= 40 for lane in program.model.lanes)
    check_counters(program, overrun=0, short=[lane.short_symbols for lane in program.model.lanes], read_drop=0)
    program.sync()

    # The last half subframe runs out before the hold, because the held read leaves no edge for the status
    # read that the testbench makes of every ready symbol.
    program.send(vectors(128))
    program.settle()
    program.sync()

    # counters stop at 0xFFFF
    program.hold(75000, random_vector(rng), read=(0, 511))
    program.settle()
    check_counters(program, overrun=0xFFFF, read_drop=0xFFFF)
    program.sync()
    program.write(path)


def test_ring(path, lanes=3):
    program = Program(lanes)
    start(program)

    # node registers, with NODE_STATUS bit 1 kept through a write and cleared by the read that returns it
    program.ring_read(NODE_ID)
    program.ring_write(NODE_ID, 0xFFFFFFFF)
    program.ring_write(NODE_STATUS, 0x3)
    program.ring_read(NODE_STATUS)
    program.ring_read(NODE_STATUS)

    # reset values, then every field written with all ones
    for lane in range(lanes):
        for offset in range(0x12):
            program.ring_read(lane_address(lane, offset))
    program.ring_read(LANES)
    program.ring_read(OVERRUN_COUNT)
    program.ring_read(READ_DROP_COUNT)
    program.sync()
    for lane in range(lanes):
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
    grids = [(0, 0), (513, 1), (1023, 2), (1, 0), (512, 1), (0x200, 2)]
    symbols = [(0, 0), (31, 1), (0x20, 2), (1, 2)]
    if lanes == 4:
        grids += [(0x400, 3), (511, 3), (0, 3)]
        symbols += [(0, 3), (0x3F, 3), (0x40, 3)]
    for value, lane in grids:
        program.ring_write(lane_address(lane, REG_GRID), value)
        program.ring_read(lane_address(lane, REG_GRID))
    for value, lane in symbols:
        program.ring_write(lane_address(lane, REG_SYMBOLS), value)
        program.ring_read(lane_address(lane, REG_SYMBOLS))
    program.sync()

    # refused addresses and read-only registers
    refused = [0x002, 0x00F, 0x013, 0x0FF, 0x112, 0x11F, 0x132, 0x15E, 0x160, 0x16F, 0x17F, 0x1A0, 0x2FF, 0x300,
               0x3FF]
    if lanes == 4:
        refused = [0x002, 0x00F, 0x013, 0x0FF, 0x112, 0x11F, 0x132, 0x15E, 0x172, 0x17E, 0x17F, 0x180, 0x18B, 0x19F,
                   0x1A0, 0x1C0, 0x2FF, 0x300, 0x3FF]
    for address in refused:
        program.ring_read(address)
        program.ring_write(address, 0x13572468)
    program.ring_write(LANES, 4)
    program.ring_write(lane_address(1, REG_STATUS), 3)
    if lanes == 4:
        program.ring_write(lane_address(3, REG_STATUS), 3)
    program.ring_read(LANES)
    program.sync()

    # commit arms and disarms, writes refused while armed
    last = lanes - 1
    program.ring_write(lane_address(last, REG_COMMIT), 0xFFFFFFFE)
    program.ring_read(lane_address(last, REG_COMMIT))
    program.ring_write(lane_address(last, REG_COMMIT), 3)
    program.ring_read(lane_address(last, REG_COMMIT))
    for offset in range(0x0F):
        program.ring_write(lane_address(last, offset), 0x77)
    program.ring_write(lane_address(last, REG_SHORT), 1)
    program.ring_write(lane_address(last, REG_COMMIT), 0)
    program.ring_write(lane_address(last, REG_SCALE), 0x77)
    program.ring_read(lane_address(last, REG_SCALE))
    program.sync()

    # frames for other nodes and responses pass with one cycle of delay
    for hop in range(1, 16):
        program.frame(write=hop & 1, address=0x3C0 + hop, data=0x01000000 * hop + 0x5A, hop=hop)
    for resp in (1, 2, 3):
        for hop in (0, 5, 15):
            program.frame(write=1, address=0x011, data=0xA5A50000 | hop, hop=hop, resp=resp)
    program.frame(valid=0, write=1, address=NODE_ID, hop=0)
    program.ring_read(NODE_ID)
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


STATUS_GEOMETRY = [(0, 2, 3, 2, 14), (1, 2, 2, 1, 7), (0, 2, 0, 0, 31), (1, 2, 1, 1, 7)]
NUMEROLOGY_SWAP = {0: (1, 2, 2, 1, 7), 1: (0, 2, 3, 2, 14), 3: (0, 2, 2, 2, 14)}


def status_word(symbol, numerology, second, tags, broken):
    return symbol | (numerology << 5) | (second << 6) | ((tags & 0xF) << 8) | (broken << 12) | (1 << 15)


def configure_status(program, rng, geometry):
    for lane, (numerology, grid, prefix_first, prefix_normal, symbols) in enumerate(geometry):
        program.configure(lane, random_weights(rng), scale=4096, nco=0x0A00 * (lane + 1), numerology=numerology,
                          grid=grid, prefix_first=prefix_first, prefix_normal=prefix_normal, symbols=symbols)


def last_sample_vector(geometry, symbol):
    """Accepted vector, counted from the tag, whose output is the last useful sample of the symbol."""
    numerology, grid, prefix_first, prefix_normal, _ = geometry
    samples = 8 * grid
    sample = prefix_first + symbol * (samples + prefix_normal) + samples - 1
    return sample * (2 if numerology else 1)


def status_slot(program, rng, count, strobes, drops=(), around=()):
    """Vectors 8 cycles apart from the next edge on. around: (lane, accepted vector) pairs whose ready rise,
    24 edges after that vector's capture, gets a status read of the lane at every edge from r - 5 to r + 1.
    Returns those rise edges."""
    captures = []
    edge = program.model.edge
    for index in range(count):
        edge += 7 if index in drops else 8
        if index not in drops:
            captures.append(edge)
    rises = []
    for lane, index in around:
        rise = captures[index] + 24
        for offset in range(-5, 2):
            assert rise + offset not in program.planned
            program.planned[rise + offset] = (program.status_code, lane)
        rises.append(rise)

    vectors = [random_vector(rng) for _ in range(count)]
    program.send(vectors, strobes=strobes, drops=set(drops))
    program.settle()
    for (lane, _), rise in zip(around, rises):
        assert (rise, lane) in program.rises, ("no rise where the interface puts it", lane, rise)
    return rises


def check_rise(program, rise, before, after):
    """Reads from r - 5 to r - 4 see the previous word and from r - 3 on the new one."""
    for offset in range(-5, 2):
        expected = before if offset <= -4 else after
        assert program.answered[rise + offset] == (1, expected), (offset, program.answered[rise + offset], expected)


def status_read(program, word):
    program.edge(read=(program.status_code, word))
    return program.model.edge


def test_status(path, lanes=3):
    rng = random.Random(9)
    program = Program(lanes)
    start(program)
    program.autostatus = True
    code = program.status_code
    geometry = list(STATUS_GEOMETRY[:lanes])
    four = lanes == 4

    # before the first symbol: the reset word, and no response for words at or above the lane count
    words = tuple(range(lanes + 2)) + (511,)
    edges = [status_read(program, word) for word in words]
    program.settle()
    assert [program.answered[edge] for edge in edges] == [(1, 0)] * lanes + [(0, None)] * (len(words) - lanes)
    if four:

        # codes 5 to 7 name no lane and are not counted, and code 3 reads lane 3 and is counted
        for read in ((5, 0), (6, 1), (7, 2), (3, 0)):
            program.edge(read=read)
        program.settle()
        check_counters(program, read_drop=1)
    configure_status(program, rng, geometry)
    program.sync()

    # first half subframe, TAGS 1, and the first rise of each lane
    around = [(lane, last_sample_vector(geometry[lane], 0)) for lane in range(lanes)]
    rises = status_slot(program, rng, 253, {0: 1}, around=around)
    for lane, rise in enumerate(rises):
        check_rise(program, rise, 0, status_word(0, geometry[lane][0], 0, 1, 0))
    assert [lane.status for lane in program.model.lanes] == [status_word(13, 0, 0, 1, 0), status_word(6, 1, 0, 1, 0),
                                                             status_word(14, 0, 0, 1, 0),
                                                             status_word(6, 1, 0, 1, 0)][:lanes]

    # lane 2 loses symbol 15 at every tag, since its half subframe is longer than the slot
    status_slot(program, rng, 253, {0: 0})
    assert program.model.lanes[2].status == status_word(14, 0, 1, 2, 0)
    assert not four or program.model.lanes[3].status == status_word(6, 1, 1, 2, 0)

    # A vector dropped in lane 0's symbol 13, so the next rise is symbol 0 of the next half subframe. Lane 3
    # has finished its half subframe by then.
    rises = status_slot(program, rng, 253, {0: 0}, drops=(240,), around=[(0, last_sample_vector(geometry[0], 12))])
    check_rise(program, rises[0], status_word(11, 0, 1, 3, 0), status_word(12, 0, 1, 3, 0))
    assert program.model.lanes[0].status == status_word(12, 0, 1, 3, 0)
    check_counters(program, overrun=1, short=[0, 0, 2, 0][:lanes])
    program.sync()
    around = [(0, last_sample_vector(geometry[0], 0)), (2, last_sample_vector(geometry[2], 0))]
    if four:
        around.append((3, last_sample_vector(geometry[3], 0)))
    rises = status_slot(program, rng, 253, {0: 0}, around=around)
    check_rise(program, rises[0], status_word(12, 0, 1, 3, 0), status_word(0, 0, 1, 4, 1))
    check_rise(program, rises[1], status_word(14, 0, 1, 3, 0), status_word(0, 0, 1, 4, 1))
    if four:
        check_rise(program, rises[2], status_word(6, 1, 1, 3, 0), status_word(0, 1, 1, 4, 0))
    check_counters(program, overrun=0, short=[1, 0, 1, 0][:lanes])
    program.sync()

    # lanes 0 and 1 swap numerology, and lane 3 goes to 30 kHz, armed over a half subframe without the
    # subframe flag
    swapped = [NUMEROLOGY_SWAP[0], NUMEROLOGY_SWAP[1], geometry[2]] + [NUMEROLOGY_SWAP[3]] * four
    configure_status(program, rng, swapped)
    program.sync()
    around = [(0, last_sample_vector(geometry[0], 13)), (1, last_sample_vector(geometry[1], 6))]
    if four:
        around.append((3, last_sample_vector(geometry[3], 6)))
    rises = status_slot(program, rng, 253, {0: 0}, around=around)
    check_rise(program, rises[0], status_word(12, 0, 1, 5, 0), status_word(13, 0, 1, 5, 0))
    check_rise(program, rises[1], status_word(5, 1, 1, 5, 0), status_word(6, 1, 1, 5, 0))
    if four:
        check_rise(program, rises[2], status_word(5, 1, 1, 5, 0), status_word(6, 1, 1, 5, 0))
    for lane in (0, 1, 3)[:lanes - 1]:
        program.ring_read(lane_address(lane, REG_COMMIT))
    program.sync()
    geometry = swapped
    around = [(0, last_sample_vector(geometry[0], 0)), (1, last_sample_vector(geometry[1], 0))]
    if four:
        around.append((3, last_sample_vector(geometry[3], 0)))
    rises = status_slot(program, rng, 253, {0: 1}, around=around)
    check_rise(program, rises[0], status_word(13, 0, 1, 5, 0), status_word(0, 1, 0, 6, 0))
    check_rise(program, rises[1], status_word(6, 1, 1, 5, 0), status_word(0, 0, 0, 6, 0))
    if four:
        check_rise(program, rises[2], status_word(6, 1, 1, 5, 0), status_word(0, 0, 0, 6, 0))
    for lane in (0, 1, 3)[:lanes - 1]:
        program.ring_read(lane_address(lane, REG_STATUS))
    program.sync()

    # tags every 5 vectors break every symbol. Three or four broken, then eleven, which saturate
    # BROKEN, with TAGS passing 15.
    for tags, broken in ((4, [3, 3, 4, 3]), (11, [7, 7, 7, 7])):
        before = [lane.status for lane in program.model.lanes]
        first_tags = program.model.lanes[0].tags + tags
        start_index = 5 * (tags - 1)
        strobes = {5 * number: 0 for number in range(tags)}
        around = [(lane, start_index + last_sample_vector(geometry[lane], 0)) for lane in range(lanes)]
        rises = status_slot(program, rng, start_index + 253, strobes, around=around)
        for lane, rise in enumerate(rises):
            check_rise(program, rise, before[lane], status_word(0, geometry[lane][0], 1, first_tags, broken[lane]))
    check_counters(program, short=[lane.short_symbols for lane in program.model.lanes])
    program.sync()

    # a strobe high at two edges with a vector accepted at the first gives two tags
    tags = program.model.lanes[0].tags
    program.idle(7)
    program.edge(1, random_vector(rng), slot_strobe=1, slot_subframe=1)
    program.edge(slot_strobe=1)
    around = [(lane, last_sample_vector(geometry[lane], 0)) for lane in range(lanes)]
    rises = status_slot(program, rng, 253, {}, around=around)
    assert all(program.answered[rise][1] >> 8 & 0xF == (tags + 2) & 0xF for rise in rises)

    # three strobes merged into one tag, then a half subframe that gives lane 2 all 31 symbols, with a
    # status and a data read at every edge for a while
    tags = program.model.lanes[0].tags
    program.edge(slot_strobe=1)
    program.idle(3)
    program.edge(slot_strobe=1, slot_subframe=1)
    program.edge(slot_strobe=1)
    reads = [(code, word) for word in (0, 3, 1, 4, 2, 7, 256, 259, 511, 0x1FC)]
    position = program.model.edge + 300
    for number in range(800):
        if number % 2:
            lane_code = number // 2 % 8 if four else number % 3
            program.planned[position + number] = (lane_code, number % 5)
        else:
            program.planned[position + number] = reads[(number // 2) % len(reads)]
    rises = status_slot(program, rng, 500, {}, around=[(2, last_sample_vector(geometry[2], 0))])
    assert program.answered[rises[0]][1] >> 8 & 0xF == (tags + 1) & 0xF
    assert program.model.lanes[2].status == status_word(30, 0, 0, (tags + 1) & 0xF, 0)
    check_counters(program, read_drop=program.model.read_drop_count)
    program.sync()

    # every lane ready: status reads of every word between data reads, of which only those of a lane are counted
    program.autoread = False
    drops = 0
    checks = []
    data_codes = (0, 1, 2, 3, 5, 6, 7) if four else (0, 1, 2)
    for number in range(96):
        if number % 2:
            address = (0, 1, 2, 256, 511, 1)[number % 6]
            lane_code = data_codes[number % len(data_codes)]
            program.edge(read=(lane_code, address))
            drops += lane_code < lanes and address >= 2
        else:
            word = (0, 1, 2, 3, 4, 5, 6, 7, 8, 256, 257, 258, 259, 511, 0x1FD, 0x1FE)[(number // 2) % 16]
            checks.append((program.model.edge + 1, word))
            program.edge(read=(code, word))
    program.settle()
    for edge, word in checks:
        if word < lanes:
            assert program.answered[edge] == (1, program.model.lanes[word].status)
        else:
            assert program.answered[edge] == (0, None)
    check_counters(program, read_drop=drops)
    program.sync()

    # core reset with a read at every edge: rst_n low at edges m to m + 3, high at n = m + 4. The tags
    # of the vectors captured at m - 19 and m + 1 would reach symbol timing at m + 2 and m + 22, after
    # the reset has emptied the lanes, so they are not counted.
    program.autoread = True
    before = [lane.status for lane in program.model.lanes]
    m = program.model.edge + 20
    program.edge(1, random_vector(rng), slot_strobe=1, slot_subframe=1)
    program.idle(m - 7 - program.model.edge)
    last = lanes - 1
    sequence = [(1, (code, 0)), (1, (0, 0)), (1, (code, 1)), (1, (code, 2)),
                (1, (code, 0)), (1, (1, 1)), (0, (code, 1)), (0, (code, last)),
                (0, (code, 0)), (0, (code, 1)), (1, (code, 2)), (1, (code, 0)),
                (1, (code, 1)), (1, (code, last)), (1, (0, 0)), (1, (code, 0)),
                (1, (code, lanes))]
    for offset, (level, read) in zip(range(-6, 11), sequence):
        tagged = int(offset == 1)
        program.edge(tagged, random_vector(rng) if tagged else 0, tagged, tagged, read=read, rst_n=level)
    program.settle()
    seen = [program.answered[m + offset] for offset in range(-6, 11)]
    assert seen[0] == (1, before[0]) and seen[1][0] == 1 and seen[2] == (1, before[1])
    assert seen[3:12] == [(0, None)] * 9
    assert seen[12:] == [(1, 0), (1, 0), (0, None), (1, 0), (0, None)]
    check_counters(program, overrun=0, read_drop=1)
    program.sync()

    # first half subframe after the reset: reset word until the first rise, which shows TAGS 2 and the
    # symbol broken by the second tag
    configure_status(program, rng, STATUS_GEOMETRY[:lanes])
    program.sync()
    tag_edge = program.model.edge + 8
    program.planned[tag_edge + 25] = (code, 0)
    program.planned[tag_edge + 26] = (code, 2)
    around = [(lane, 5 + last_sample_vector(STATUS_GEOMETRY[lane], 0)) for lane in range(lanes)]
    rises = status_slot(program, rng, 258, {0: 1, 5: 0}, around=around)
    assert program.answered[tag_edge + 25] == (1, 0) and program.answered[tag_edge + 26] == (1, 0)
    for lane, rise in enumerate(rises):
        check_rise(program, rise, 0, status_word(0, STATUS_GEOMETRY[lane][0], 1, 2, 1))
    check_counters(program, overrun=0, read_drop=program.model.read_drop_count, short=[1] * lanes)
    program.sync()

    # at four lanes the half subframe cases have a file of their own, which keeps each program within the
    # testbench's memory
    if not four:
        subframe_cases(program, rng)
    program.write(path)


# Lanes 0 and 1 end each half subframe of SUBFRAME_SLOT vectors on the vector before the next tag, in
# either numerology, so the last symbol's ready rises 16 edges after the next tag's capture. Lanes 2 and 3
# end their half subframes early.
SUBFRAME_30KHZ = (0, 2, 4, 1, 14)
SUBFRAME_15KHZ = (1, 2, 3, 1, 7)
SUBFRAME_GEOMETRY = [SUBFRAME_30KHZ, SUBFRAME_15KHZ, (1, 2, 5, 3, 3), (0, 2, 6, 2, 13)]
SUBFRAME_SLOT = 241


def configure_subframe(program, rng, geometry, lanes=None):
    for lane in range(program.lanes) if lanes is None else lanes:
        numerology, grid, prefix_first, prefix_normal, symbols = geometry[lane]
        program.configure(lane, random_weights(rng), scale=4096, nco=0x0C00 * (lane + 1), numerology=numerology,
                          grid=grid, prefix_first=prefix_first, prefix_normal=prefix_normal, symbols=symbols)
    program.sync()


def subframe_stream(program, rng, halves, lead=()):
    """Half subframes of SUBFRAME_SLOT vectors 8 cycles apart. halves: (subframe flag, geometry of the set
    in use, None for a lane that makes no symbol) for each. lead: (ant_valid, slot_strobe, slot_subframe)
    edges before the first vector, which then carries their tag instead of a strobe of its own. Each lane's
    first symbol after a half subframe boundary gets a status read at every edge from r - 5 to r + 1, and
    every ready symbol must carry its half subframe's SECOND."""
    start_edge = program.model.edge
    initial = [lane.status for lane in program.model.lanes]
    for ant_valid, strobe, subframe in lead:
        program.edge(ant_valid, random_vector(rng) if ant_valid else 0, strobe, subframe)
    count = SUBFRAME_SLOT * len(halves)
    captures = [program.model.edge + 8 * (index + 1) for index in range(count)]
    expected = []
    firsts = []
    for half, (flag, geometry) in enumerate(halves):
        for lane in range(program.lanes):
            if geometry[lane] is None:
                continue
            for symbol in range(geometry[lane][4]):
                index = half * SUBFRAME_SLOT + last_sample_vector(geometry[lane], symbol)
                assert index < (half + 1) * SUBFRAME_SLOT
                expected.append((captures[index] + 24, lane, int(not flag)))
                if half and symbol == 0:
                    firsts.append((captures[index] + 24, lane))
    for rise, lane in firsts:
        for offset in range(-5, 2):
            assert rise + offset not in program.planned
            program.planned[rise + offset] = (program.status_code, lane)

    strobes = {half * SUBFRAME_SLOT: flag for half, (flag, _) in enumerate(halves) if half or not lead}
    program.send([random_vector(rng) for _ in range(count)], strobes=strobes)
    program.settle()
    planned = {(rise, lane) for rise, lane, _ in expected}
    seen = {(edge, lane) for edge, lane in program.rises if edge > start_edge}
    assert seen == planned, sorted(seen ^ planned)
    for rise, lane, second in expected:
        word = program.statuses[(rise, lane)]
        assert word >> 6 & 1 == second, ("SECOND", lane, rise, hex(word))
    for rise, lane in firsts:
        before = max((edge for edge, other in program.statuses if other == lane and start_edge < edge < rise),
                     default=None)
        check_rise(program, rise, program.statuses.get((before, lane), initial[lane]), program.statuses[(rise, lane)])


def subframe_cases(program, rng):
    geometry = SUBFRAME_GEOMETRY[:program.lanes]
    swapped = [SUBFRAME_15KHZ, SUBFRAME_30KHZ] + geometry[2:]
    program.autostatus = True

    # core reset, then half subframes before the first slot_subframe. The 15 kHz sets wait for that tag, and
    # their lanes make no symbol with the reset values until then.
    waiting = [settings if settings[0] == 0 else None for settings in geometry]
    core_reset(program, cycles=4)
    program.idle(1)
    edges = [status_read(program, word) for word in range(program.lanes + 1)]
    program.settle()
    assert [program.answered[edge] for edge in edges] == [(1, 0)] * program.lanes + [(0, None)]
    configure_subframe(program, rng, geometry)
    subframe_stream(program, rng, [(0, waiting), (0, waiting), (1, geometry), (0, geometry), (1, geometry)])
    program.sync()

    # numerology swap at a subframe strobe, 30 to 15 kHz on lane 0 and back on lane 1, then the reverse
    for old, new in ((geometry, swapped), (swapped, geometry)):
        configure_subframe(program, rng, new, lanes=(0, 1))
        subframe_stream(program, rng, [(0, old), (1, new), (0, new)])
        program.ring_read(lane_address(0, REG_STATUS))
        program.ring_read(lane_address(1, REG_STATUS))
        program.sync()

    # strobe high at two edges, a vector accepted at the first: the flag of the second edge counts, or that of
    # a later strobe before the next vector
    for first, second, later in ((1, 1, None), (1, 0, None), (0, 1, None), (0, 0, 1), (1, 0, 0)):
        lead = [(1, 1, first), (0, 1, second)]
        if later is not None:
            lead += [(0, 0, 0), (0, 1, later)]
        flag = second or bool(later)
        subframe_stream(program, rng, [(int(flag), geometry)], lead=lead)

    # several strobes merged into one tag, the flag taken if any had it
    for flags in ((1, 0, 0), (0, 0, 1), (0, 1, 0), (0, 0, 0)):
        lead = []
        for flag in flags:
            lead += [(0, 1, flag), (0, 0, 0)]
        subframe_stream(program, rng, [(int(any(flags)), geometry)], lead=lead)
    check_counters(program, overrun=0, short=[0] * program.lanes)
    program.sync()

    # core reset with tags in flight: the flagged tags captured at m - 19 and m + 1 never reach a word, and
    # the first half subframe after the reset, without the flag, reads 1
    subframe_stream(program, rng, [(0, geometry)])
    assert all(lane.status >> 6 & 1 for lane in program.model.lanes)
    m = program.model.edge + 20
    program.edge(1, random_vector(rng), slot_strobe=1, slot_subframe=1)
    program.idle(m - 1 - program.model.edge)
    program.edge(rst_n=0)
    program.edge(1, random_vector(rng), slot_strobe=1, slot_subframe=1, rst_n=0)
    core_reset(program, cycles=2)
    program.idle(1)
    edges = [status_read(program, word) for word in range(program.lanes)]
    program.settle()
    assert [program.answered[edge] for edge in edges] == [(1, 0)] * program.lanes
    configure_subframe(program, rng, geometry)
    subframe_stream(program, rng, [(0, waiting), (0, waiting), (1, geometry)])
    check_counters(program, overrun=0, short=[0] * program.lanes)
    program.sync()
    boundary_cases(program, rng)


# Lanes 0 and 1 end each half subframe of BOUNDARY_SLOT vectors on its last vector, so the last symbol's
# ready rises 16 edges after the next vector's capture. The single-word and zero-prefix sets end earlier.
BOUNDARY_30KHZ = (0, 2, 4, 1, 6)
BOUNDARY_15KHZ = (1, 2, 3, 1, 3)
BOUNDARY_GEOMETRY = [BOUNDARY_30KHZ, BOUNDARY_15KHZ, (1, 2, 5, 3, 2), (0, 2, 6, 2, 4)]
BOUNDARY_SLOT = 105
SINGLE_WORD = [(0, 1, 4, 4, 8), (1, 1, 3, 2, 5)]
NO_PREFIX = [(0, 2, 0, 1, 6), (1, 2, 0, 1, 3)]


def boundary_stream(program, rng, halves):
    """Half subframes back to back, with vectors 8 cycles apart. halves: (vectors, flag, geometry of each lane,
    boundary, rises) for each. With boundary None the first vector comes 8 cycles after the previous one
    with a strobe of its own. With (kind, first flag, gap) a vector gap cycles after the previous one takes
    a tag with the first flag, and the half's own tag rides the vector 8 cycles later. Kind "doubled" holds
    the strobe high at the first vector and the edge after it, and kind "pair" puts a strobe before each of
    the two vectors. rises: {lane: limit} caps a lane's ready symbols, as a single-word grid does.

    Every ready symbol must carry its own half's SECOND. A lane's first ready symbol in each half, and the
    last one before a doubled or paired tag, get a status read at every edge from r - 5 to r + 1. A lane
    with no ready symbol in a half gets one status read in its middle, which must return the word unchanged."""
    start_edge = program.model.edge
    initial = [lane.status for lane in program.model.lanes]
    schedule = {}
    expected = []
    windows = []
    probes = []
    previous = start_edge
    for number, (count, flag, geometry, boundary, limits) in enumerate(halves):
        kind, first, gap = boundary or ("single", flag, 8)
        if kind == "doubled":
            schedule[previous + gap] = (1, 1, first)
            schedule[previous + gap + 1] = (0, 1, flag)
        elif kind == "pair":
            schedule[previous + gap - 1] = (0, 1, first)
            schedule[previous + gap] = (1, 0, 0)
            schedule[previous + gap + 4] = (0, 1, flag)
        if kind == "single":
            tag = previous + gap
            schedule[tag] = (1, 1, flag)
        else:
            tag = previous + gap + 8
            schedule[tag] = (1, 0, 0)
            if number:
                windows.append((previous + 24, number % 2))
        for index in range(1, count):
            schedule[tag + 8 * index] = (1, 0, 0)
        previous = tag + 8 * (count - 1)

        for lane in range(program.lanes):
            if geometry[lane] is None:
                continue
            limit = limits.get(lane, geometry[lane][4])
            rises = []
            for symbol in range(min(limit, geometry[lane][4])):
                index = last_sample_vector(geometry[lane], symbol)
                if index >= count:
                    break
                rises.append(tag + 8 * index + 24)
            expected.extend((rise, lane, int(not flag)) for rise in rises)
            if rises:
                windows.append((rises[0], lane))
            else:
                probes.append((tag + 8 * (count // 2) + lane, lane))

    for rise, lane in windows:
        for offset in range(-5, 2):
            assert rise + offset not in program.planned
            program.planned[rise + offset] = (program.status_code, lane)
    for edge, lane in probes:
        assert edge not in program.planned
        program.planned[edge] = (program.status_code, lane)
    for edge in range(start_edge + 1, previous + 1):
        ant_valid, strobe, subframe = schedule.get(edge, (0, 0, 0))
        program.edge(ant_valid, random_vector(rng) if ant_valid else 0, strobe, subframe)
    program.settle()

    planned = {(rise, lane) for rise, lane, _ in expected}
    seen = {(edge, lane) for edge, lane in program.rises if edge > start_edge}
    assert seen == planned, sorted(seen ^ planned)
    for rise, lane, second in expected:
        word = program.statuses[(rise, lane)]
        assert word >> 6 & 1 == second, ("SECOND", lane, rise, hex(word))

    def word_before(edge, lane):
        last = max((rise for rise, other in program.statuses if other == lane and start_edge < rise < edge),
                   default=None)
        return program.statuses.get((last, lane), initial[lane])

    for rise, lane in windows:
        check_rise(program, rise, word_before(rise, lane), program.statuses[(rise, lane)])
    for edge, lane in probes:
        assert program.answered[edge] == (1, word_before(edge - 3, lane)), (lane, edge, program.answered[edge])


def boundary_cases(program, rng):
    lanes = program.lanes
    geometry = BOUNDARY_GEOMETRY[:lanes]
    configure_subframe(program, rng, geometry)

    # doubled strobes at half subframe boundaries with the old half's last ready still due at e + 16 or
    # e + 9, then two tags at the minimum spacing with a strobe before each
    boundary_stream(program, rng, [
        (BOUNDARY_SLOT, 1, geometry, None, {}),
        (BOUNDARY_SLOT, 0, geometry, ("doubled", 1, 8), {}),
        (BOUNDARY_SLOT, 1, geometry, ("doubled", 0, 15), {}),
        (BOUNDARY_SLOT, 0, geometry, ("doubled", 0, 15), {}),
        (BOUNDARY_SLOT, 1, geometry, ("doubled", 1, 8), {}),
        (BOUNDARY_SLOT, 0, geometry, ("pair", 1, 8), {}),
        (BOUNDARY_SLOT, 1, geometry, ("pair", 0, 8), {}),
    ])
    check_counters(program, overrun=0, short=[0] * lanes)
    program.sync()

    # Single-word grid on lanes 0 and 1. The set applies at a tag that breaks the symbol left open by a short
    # half, because only a broken-symbol restart lets the ready rise again. The first symbol's word, with
    # SECOND 0, must then stand through two more half subframes, and the next rise comes only after the tag
    # that ends the 90-vector half breaks a symbol.
    boundary_stream(program, rng, [(95, 0, geometry, None, {})])
    single = SINGLE_WORD + geometry[2:]
    configure_subframe(program, rng, single, lanes=(0, 1))
    once = {0: 1, 1: 1}
    none = {0: 0, 1: 0}
    boundary_stream(program, rng, [
        (BOUNDARY_SLOT, 1, single, None, once),
        (BOUNDARY_SLOT, 0, single, None, none),
        (90, 1, single, None, none),
        (BOUNDARY_SLOT, 0, single, None, once),
    ])
    assert [program.model.lanes[lane].status >> 6 & 1 for lane in (0, 1)] == [1, 1]
    check_counters(program, overrun=0, short=[2, 2] + [0] * (lanes - 2))
    program.sync()

    # first prefix of 0, each tag right after lane 0's last useful sample
    no_prefix = NO_PREFIX + geometry[2:]
    configure_subframe(program, rng, no_prefix, lanes=(0, 1))
    boundary_stream(program, rng, [(101, flag, no_prefix, None, {}) for flag in (1, 0, 1, 0)])
    check_counters(program, overrun=0, short=[0] * lanes)
    program.sync()


def test_subframe(path, lanes):
    rng = random.Random(10)
    program = Program(lanes)
    start(program)

    # Lane codes between the last lane and the status code name no lane and are not counted (code 2 at two
    # lanes, 5 to 7 at four), and the status code reads the status of each lane's word.
    edges = [status_read(program, word) for word in range(lanes + 2)]
    for lane_code in range(lanes, 1 << program.lane_bits):
        if lane_code != program.status_code:
            program.edge(read=(lane_code, lane_code - lanes))
    program.settle()
    assert [program.answered[edge] for edge in edges] == [(1, 0)] * lanes + [(0, None)] * 2
    check_counters(program, read_drop=0)
    program.ring_read(LANES)
    program.sync()
    subframe_cases(program, rng)
    program.write(path)


HALFBAND_TURNS = 24


# After a core reset, a second tag on an odd input moves the decimation phase, so the history entries at
# even places reach the taps. Tags on even inputs alone never show their reset values. The run before each
# reset leaves samples in the history, which an entry that missed its reset would keep.
def test_halfband(path, lanes=3):
    rng = random.Random(12)
    program = Program(lanes)
    start(program)
    for turn in range(HALFBAND_TURNS):
        core_reset(program, cycles=4)
        program.sync()
        for lane in range(lanes):
            program.configure(lane, random_weights(rng), scale=rng.randint(20000, 65535), nco=rng.randint(0, 0xFFFF),
                              numerology=1, grid=1, prefix_first=0, prefix_normal=0, symbols=31)
        program.sync()
        second = (1, 3, 1, 5)[turn % 4]
        program.send([random_vector(rng) for _ in range(40)], strobes={0: 1, second: 0})
        program.settle()
    check_counters(program, overrun=0, read_drop=0, short=[lane.short_symbols for lane in program.model.lanes])
    program.sync()
    program.write(path)


TESTS = {
    "workload": test_workload,
    "latency": test_latency,
    "reset": test_reset,
    "commit": test_commit,
    "numerology": test_numerology,
    "reads": lambda path: test_reads(path, aimed_reads(test_reads(path))),
    "reads_lanes4": lambda path: test_reads(path, aimed_reads(test_reads(path, lanes=4)), lanes=4),
    "arith": test_arith,
    "strobe": test_strobe,
    "ring": test_ring,
    "status": test_status,
    "status_lanes2": lambda path: test_subframe(path, 2),
    "workload_lanes4": lambda path: test_workload(path, 4),
    "latency_lanes4": lambda path: test_latency(path, 4),
    "reset_lanes4": lambda path: test_reset(path, 4),
    "commit_lanes4": lambda path: test_commit(path, 4),
    "numerology_lanes4": lambda path: test_numerology(path, 4),
    "arith_lanes4": lambda path: test_arith(path, 4),
    "strobe_lanes4": lambda path: test_strobe(path, 4),
    "ring_lanes4": lambda path: test_ring(path, 4),
    "status_lanes4": lambda path: test_status(path, 4),
    "subframe_lanes4": lambda path: test_subframe(path, 4),
    "halfband": test_halfband,
    "halfband_lanes4": lambda path: test_halfband(path, 4),
}


def main():
    names = sys.argv[1:] or sorted(TESTS)
    for name in names:
        TESTS[name](os.path.join(HERE, name + ".hex"))


if __name__ == "__main__":
    main()
