"""Test programs for tb/bfc_tb.sv: stimulus and the model's expectations as records for $readmemh."""

import math
from collections import deque

from bfc_model import (Bfc, RESP_ERROR, RESP_REQUEST, lane_address, lane_code_bits, REG_COMMIT, REG_GRID, REG_NCO,
                       REG_NUMEROLOGY, REG_PREFIX_FIRST, REG_PREFIX_NORMAL, REG_SCALE, REG_SYMBOLS, cut_response,
                       pack_weight, ring_pass, status_code)

KIND_END = 0
KIND_WEST = 1
KIND_READ = 2
KIND_READY = 3
KIND_RING = 4
KIND_CORE_RESET = 5
KIND_SYNC = 6
KIND_MEASURE = 7
KIND_HOLD = 8

ITEM_FRAME = 0
ITEM_IDLE = 1
ITEM_RING_RESET = 2

EXPECT_PASS = 0
EXPECT_LOCAL = 1
EXPECT_CORE = 2
EXPECT_DROP = 3
EXPECT_BUSY = 4
EXPECT_CUT = 5

MEASURE_LATENCY_15KHZ = 1
MEASURE_LATENCY_30KHZ = 2
MEASURE_READ_LATENCY = 3
MEASURE_WINDOW_START = 4
MEASURE_WINDOW_END = 5

CAPTURE_OVERRUN = 1

# the bench's clk rises at 0.5 + k ns and ring_clk at 5.35 + 10 j ns, and a frame goes out at the next fall
# of ring_clk. The node therefore samples a core request queued for stamp s at least 4.85 ns after edge s.
# An aligned sync starts the count in the first core cycle after a fall of ring_clk, and a request queued
# for stamp 1 to 10 after it is sampled exactly 14.85 ns after edge 0.
REQUEST_SAMPLE_MIN_NS = 4.85
ALIGNED_REQUEST_NS = 14.85
ALIGNED_STAMPS = 10


def frame_bits(valid, resp, hop, write, address, data):
    return ((data & 0xFFFFFFFF) | ((address & 0x3FF) << 32) | ((write & 1) << 42) | ((hop & 0xF) << 43)
            | ((resp & 3) << 47) | ((valid & 1) << 49))


class Program:
    def __init__(self, lanes=3):
        self.model = Bfc(lanes)
        self.lanes = lanes
        self.status_code = status_code(lanes)

        # a four-lane file has three-bit lane codes, and the fields above them move up by one bit
        self.lane_bits = lane_code_bits(lanes)
        self.read_valid_bit = self.lane_bits + 9
        self.records = []
        self.base = 0
        self.rst_n = 0
        self.ready = [0] * lanes
        self.reads = [deque() for _ in range(lanes)]
        self.read_turn = 0
        self.autoread = True
        self.autostatus = False
        self.planned = {}
        self.answers = {}
        self.answered = {}
        self.rises = []
        self.statuses = {}
        self.ring_edge = 0
        self.ring_level = [(0, 0)]
        self.vectors_sent = 0
        self.ring_open = False
        self.aligned = False

    # records

    def emit(self, kind, stamp, misc=0, payload=0):
        assert stamp >= 0
        if self.records and self.records[-1][0] != KIND_SYNC:
            assert stamp >= self.records[-1][1], "records out of order"
        self.records.append((kind, stamp, misc, payload))

    def stamp(self, edge=None):
        return (self.model.edge if edge is None else edge) - self.base

    def write(self, path):
        assert not self.answers and not self.planned, "reads still open"
        with open(path, "w") as handle:
            for kind, stamp, misc, payload in self.records + [(KIND_END, 0, 0, 0)]:
                value = (kind << 316) | ((stamp & 0xFFFFFFFF) << 284) | ((misc & 0xFFFFFFF) << 256) | payload
                handle.write("%080x\n" % value)

    # one clk edge

    def edge(self, ant_valid=0, ant_data=0, slot_strobe=0, slot_subframe=0, read=None, marker=None, rst_n=None):
        if rst_n is not None and rst_n != self.rst_n:
            self.rst_n = rst_n
            self.emit(KIND_CORE_RESET, self.stamp(self.model.edge + 1), rst_n)
        if read is None:
            read = self.planned.pop(self.model.edge + 1, None)
        if read is None:
            read = self.next_read()
        rd_en = 0 if read is None else 1
        rd_lane, rd_addr = (0, 0) if read is None else read[:2]
        outcome = self.model.step(self.rst_n, ant_valid, ant_data, slot_strobe, slot_subframe, rd_en, rd_lane, rd_addr)
        stamp = self.stamp()
        self.answer(self.model.edge)

        if ant_valid or slot_strobe:
            misc = ant_valid | (slot_strobe << 1) | (slot_subframe << 2)
            if slot_strobe and self.ring_open:
                misc |= 1 << 5
                self.ring_open = False
            if marker is not None:
                misc |= (1 << 3) | (marker << 8)
            self.emit(KIND_WEST, stamp, misc, ant_data if ant_valid else 0)
            self.vectors_sent += ant_valid
        if rd_en:
            valid = 0 if outcome is None else outcome["valid"]
            data = 0 if outcome is None else outcome["data"]
            misc = ((rd_lane & ((1 << self.lane_bits) - 1)) | ((rd_addr & 0x1FF) << self.lane_bits)
                    | (valid << self.read_valid_bit))
            if len(read) > 2 and read[2]:
                misc |= 1 << (self.read_valid_bit + 1)
            self.answers[self.model.edge + 5] = len(self.records)
            self.emit(KIND_READ, stamp, misc, data)

        ready = list(self.model.ready)
        if ready != self.ready:
            rising = [lane for lane in range(self.lanes) if ready[lane] and not self.ready[lane]]
            self.rises.extend((self.model.edge, lane) for lane in rising)
            self.statuses.update(((self.model.edge, lane), self.model.lanes[lane].status) for lane in rising)
            if self.autoread:
                for lane in rising:
                    grid = self.model.lanes[lane].completed_grid
                    self.reads[lane].extend((lane, address) for address in range(grid))
                    if self.autostatus:
                        self.reads[lane].appendleft((self.status_code, lane))
            self.ready = ready
            self.emit(KIND_READY, stamp, sum(bit << lane for lane, bit in enumerate(ready)))
        return outcome

    def answer(self, edge):
        """The read record whose response is due at this edge takes the response that the model gave, which
        a core reset may have cancelled and which a status read knows only now."""
        index = self.answers.pop(edge, None)
        if index is None:
            return
        kind, stamp, misc, _ = self.records[index]
        valid = self.model.read_valid
        misc = (misc & ~(1 << self.read_valid_bit)) | (valid << self.read_valid_bit)
        self.records[index] = (kind, stamp, misc, self.model.read_data if valid else 0)
        self.answered[edge - 5] = (valid, self.model.read_data if valid else None)

    def next_read(self):
        for offset in range(self.lanes):
            lane = (self.read_turn + offset) % self.lanes
            if self.reads[lane]:
                self.read_turn = lane + 1
                return self.reads[lane].popleft()
        return None

    def clear_reads(self):
        for queue in self.reads:
            queue.clear()

    def hold(self, cycles, ant_data=0, ant_valid=1, read=None):
        """Inputs held for many cycles in one record; every read in it must be refused."""
        count_bit = 11 + self.lane_bits
        assert cycles % 8 == 0 and cycles // 8 < (1 << (28 - count_bit))
        rd_en = int(read is not None)
        lane, address = read if read else (0, 0)
        misc = ant_valid | (rd_en << 1) | (lane << 2) | (address << (2 + self.lane_bits)) | ((cycles // 8) << count_bit)
        self.emit(KIND_HOLD, self.stamp(self.model.edge + 1), misc, ant_data)
        autoread = self.autoread
        self.autoread = False
        for _ in range(cycles):
            outcome = self.model.step(self.rst_n, ant_valid, ant_data, 0, 0, rd_en, lane, address)
            assert outcome is None or not outcome["valid"]
            self.answer(self.model.edge)
            ready = list(self.model.ready)
            if ready != self.ready:
                self.ready = ready
                self.emit(KIND_READY, self.stamp(), sum(bit << index for index, bit in enumerate(ready)))
        self.autoread = autoread

    def idle(self, count):
        for _ in range(count):
            self.edge()

    def settle(self):
        """Idle until nothing is in flight in the core and the node has seen the end of any core reset."""
        while (self.model.events or self.model.responses or any(self.reads)
               or (self.rst_n and not self.model.node_quiet(self.earliest_sample()))):
            self.edge()
        self.idle(8)

    def earliest_sample(self):
        return self.model.edge + 1 + REQUEST_SAMPLE_MIN_NS

    def sync(self, aligned=False):
        """Let the ring engine finish; the next records count from here."""
        self.settle()
        self.emit(KIND_SYNC, self.stamp(self.model.edge + 1), int(aligned))
        self.base = self.model.edge
        self.ring_open = False
        self.aligned = aligned

    def measure(self, code, lane=0, marker=0, expected=0):
        misc = code | (lane << 4) | (marker << 8)
        self.emit(KIND_MEASURE, self.stamp(self.model.edge + 1), misc, expected)

    # ring engine items

    def ring_reset_active(self, edge):
        level = 0
        for start, value in self.ring_level:
            if start <= edge - 2:
                level = value
        return level == 0

    def ring_item(self, item, expect=0, nowait=0, capture=0, sent=0, expected=0, mask=0, count=0):
        misc = item | (expect << 4) | (nowait << 8) | (capture << 9)
        payload = sent | (expected << 64) | ((mask & 0xFFFFFFFF) << 128) | ((count & 0xFFFFFFFF) << 160)
        self.ring_open = True
        self.aligned = False
        self.emit(KIND_RING, self.stamp(self.model.edge + 1), misc, payload)

    def ring_idle(self, count):
        self.ring_item(ITEM_IDLE, count=count)
        self.ring_edge += count

    def ring_reset(self, level):
        self.ring_item(ITEM_RING_RESET, count=level)
        self.ring_level.append((self.ring_edge + 1, level))
        if not level:
            self.model.ring_reset()

    def frame(self, write=0, address=0, data=0, hop=0, resp=RESP_REQUEST, valid=1, nowait=0, busy=False,
              capture=0, reset_at=None, cut=False):
        """reset_at: stamp of the edge at which the core reset that meets this core request is sampled.
        cut: a ring reset that the caller queues next takes effect before the response."""
        aligned = self.aligned
        self.ring_edge += 1
        sent = frame_bits(valid, resp, hop, write, address, data)
        if self.ring_reset_active(self.ring_edge):
            self.ring_item(ITEM_FRAME, EXPECT_DROP, sent=sent)
            return None
        if not valid:
            self.ring_item(ITEM_FRAME, EXPECT_DROP, sent=sent)
            return None
        passed = ring_pass({"resp": resp, "hop": hop, "write": write, "addr": address, "data": data})
        if passed is not None:
            expected = frame_bits(1, passed["resp"], passed["hop"], passed["write"], passed["addr"], passed["data"])
            self.ring_item(ITEM_FRAME, EXPECT_PASS, sent=sent, expected=expected, mask=0xFFFFFFFF)
            return None
        if busy:
            answer, value = RESP_ERROR, data
            kind = EXPECT_BUSY
        elif address in (0x000, 0x001):
            answer, value = self.model.local_access(write, address, data, self.earliest_sample())
            kind = EXPECT_LOCAL
        elif reset_at is not None:
            answer, value = self.cut_access(write, address, data, reset_at, aligned)
            kind = EXPECT_CORE
            self.ring_edge += 3
        elif cut:
            answer, value = self.model.core_access(write, address, data, self.earliest_sample())
            self.ring_item(ITEM_FRAME, EXPECT_CUT, sent=sent)
            return answer, value
        else:
            answer, value = self.model.core_access(write, address, data, self.earliest_sample())
            kind = EXPECT_CORE
            self.ring_edge += 3
        mask = 0 if value is None else 0xFFFFFFFF
        expected = frame_bits(1, answer, 0, write, address, 0 if value is None else value)
        self.ring_item(ITEM_FRAME, kind, nowait=nowait, capture=capture, sent=sent, expected=expected, mask=mask)
        return answer, value

    def cut_access(self, write, address, data, reset_at, aligned):
        """The response must be the same wherever in the ring cycle the node samples the request."""
        queued = self.stamp(self.model.edge + 1)
        effect = reset_at + 2
        latest = effect - queued - REQUEST_SAMPLE_MIN_NS
        earliest = -math.inf
        if aligned and queued <= ALIGNED_STAMPS:
            latest = earliest = effect - ALIGNED_REQUEST_NS
        responses = {cut_response(earliest), cut_response(latest)}
        assert len(responses) == 1 and None not in responses, ("core reset where either response may come",
                                                               earliest, latest)
        return self.model.cut_access(write, address, data, latest, self.earliest_sample(), self.base + effect)

    # register helpers

    def ring_write(self, address, data, **options):
        return self.frame(write=1, address=address, data=data, **options)

    def ring_read(self, address, **options):
        options.setdefault("data", 0xD0000000 | (self.ring_edge & 0xFFFF) << 10 | address)
        return self.frame(write=0, address=address, **options)

    def configure(self, lane, weights=None, scale=None, nco=None, numerology=None, grid=None, prefix_first=None,
                  prefix_normal=None, symbols=None, commit=True):
        if weights is not None:
            for k, (weight_i, weight_q) in enumerate(weights):
                self.ring_write(lane_address(lane, k), pack_weight(weight_i, weight_q))
        fields = [(REG_SCALE, scale), (REG_NCO, nco), (REG_NUMEROLOGY, numerology), (REG_GRID, grid),
                  (REG_PREFIX_FIRST, prefix_first), (REG_PREFIX_NORMAL, prefix_normal), (REG_SYMBOLS, symbols)]
        for offset, value in fields:
            if value is not None:
                self.ring_write(lane_address(lane, offset), value)
        if commit:
            self.ring_write(lane_address(lane, REG_COMMIT), 1)

    # vector streams

    def send(self, vectors, spacing=8, strobes=None, markers=None, drops=None):
        """strobes: {index: subframe}; drops: indices sent 7 cycles after the vector before them."""
        strobes = strobes or {}
        markers = markers or {}
        drops = drops or set()
        for index, data in enumerate(vectors):
            gap = 7 if index in drops else (spacing(index) if callable(spacing) else spacing)
            self.idle(gap - 1)
            self.edge(1, data, int(index in strobes), strobes.get(index, 0), marker=markers.get(index))
