"""Bit-exact, cycle-exact reference model of the bfc block as seen at its ports."""

import math

NUM_LANES = 3
WORDS = 512

# lane code of a status read, the first code that names no lane: 3 for two or three lanes (two-bit lane
# codes) and 4 for four lanes (three-bit lane codes)
STATUS_LANE = 3
BROKEN_LIMIT = 7

RESP_REQUEST = 0
RESP_OK = 1
RESP_ERROR = 2

ID_VALUE = 0x42464331

# core reset that meets a core access: ns from the ring edge at which the node samples the request to
# the core edge at which the reset takes effect. Between the two bounds either response may come.
CUT_ERROR_BEFORE_NS = 8.0
CUT_OK_FROM_NS = 11.0

# the core holds its reset indication 32 cycles after the reset ends, and NODE_STATUS bit 0 follows it
# within three ring cycles
INDICATION_HOLD = 32
NODE_LAG_NS = 30.0
NODE_MARGIN_NS = 3.0

HALFBAND = [1320, 0, -4920, 0, 19984, 32768, 19984, 0, -4920, 0, 1320]

CONFIG_RESET = {
    "scale": 0,
    "nco_increment": 0,
    "numerology_15khz": 0,
    "grid_words": 512,
    "prefix_first": 352,
    "prefix_normal": 288,
    "symbols": 14,
}

# lane register offsets
REG_SCALE = 0x08
REG_NCO = 0x09
REG_NUMEROLOGY = 0x0A
REG_GRID = 0x0B
REG_PREFIX_FIRST = 0x0C
REG_PREFIX_NORMAL = 0x0D
REG_SYMBOLS = 0x0E
REG_COMMIT = 0x0F
REG_SHORT = 0x10
REG_STATUS = 0x11

FIELD_OF_REG = {
    REG_SCALE: ("scale", 0xFFFF),
    REG_NCO: ("nco_increment", 0xFFFF),
    REG_NUMEROLOGY: ("numerology_15khz", 0x1),
    REG_GRID: ("grid_words", 0x3FF),
    REG_PREFIX_FIRST: ("prefix_first", 0xFFF),
    REG_PREFIX_NORMAL: ("prefix_normal", 0xFFF),
    REG_SYMBOLS: ("symbols", 0x1F),
}


def lane_address(lane, offset):
    return 0x100 + 0x20 * lane + offset


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


SINE_QUARTER = [round_half_away(32767 * math.sin(2 * math.pi * (i + 0.5) / 1024)) for i in range(256)]


def sine(angle):
    quadrant = (angle >> 8) & 3
    i = angle & 0xFF
    if quadrant == 0:
        return SINE_QUARTER[i]
    if quadrant == 1:
        return SINE_QUARTER[255 - i]
    if quadrant == 2:
        return -SINE_QUARTER[i]
    return -SINE_QUARTER[255 - i]


def nco_rotate(sample_i, sample_q, phase):
    angle = (phase >> 6) & 0x3FF
    s = sine(angle)
    c = sine((angle + 256) & 0x3FF)
    rotated_i = (sample_i * c - sample_q * s + (1 << 14)) >> 15
    rotated_q = (sample_i * s + sample_q * c + (1 << 14)) >> 15
    return rotated_i, rotated_q


def requantize(beam_sum, scale):
    return sat16((beam_sum * scale + (1 << 23)) >> 24)


def pack_vector(samples):
    """samples: eight (I, Q) pairs, antenna 0 first."""
    word = 0
    for antenna, (sample_i, sample_q) in enumerate(samples):
        word |= ((sample_i & 0xFFFF) | ((sample_q & 0xFFFF) << 16)) << (32 * antenna)
    return word


def unpack_vector(word):
    samples = []
    for antenna in range(8):
        field = (word >> (32 * antenna)) & 0xFFFFFFFF
        samples.append((signed(field, 16), signed(field >> 16, 16)))
    return samples


def pack_weight(weight_i, weight_q):
    return (weight_i & 0x3FF) | ((weight_q & 0x3FF) << 16)


def status_code(lanes):
    return 3 if lanes < 4 else 4


def lane_code_bits(lanes):
    return 2 if lanes < 4 else 3


class LaneState:
    def __init__(self):
        self.reset_core()

    def reset_core(self):
        self.armed = False
        self.shadow = dict(CONFIG_RESET)
        self.shadow_weights = [(0, 0)] * 8
        self.pending = dict(CONFIG_RESET)
        self.weights = [(0, 0)] * 8
        self.short_symbols = 0
        self.apply_count = 0
        self.requant_config = dict(CONFIG_RESET)
        self.resampler_config = dict(CONFIG_RESET)
        self.timing_config = dict(CONFIG_RESET)
        self.phase = 0
        self.decimation = 0
        self.history = [(0, 0)] * 11
        self.started = False
        self.state = "idle"
        self.remaining = 0
        self.symbol = 0
        self.count = 0
        self.word = 0
        self.complete = 0
        self.completed_grid = 0
        self.sram = [[0] * 256, [0] * 256]
        self.tags = 0
        self.second = 0
        self.broken = 0
        self.finished = (0, 0, 0)
        self.status = 0

    def take_status(self):
        symbol, numerology, second = self.finished
        self.status = (symbol | (numerology << 5) | (second << 6) | (self.tags << 8) | (self.broken << 12)
                       | (1 << 15))
        self.broken = 0


class Bfc:
    """Core domain stepped one clk edge at a time; ring accesses act on the register block at once."""

    def __init__(self, lanes=NUM_LANES):
        self.lanes_count = lanes
        self.lanes = [LaneState() for _ in range(lanes)]
        self.edge = 0
        self.rst_n_history = [0]
        self.indication_end = None
        self.access_open_until = 0
        self.node_reset_seen = 1
        self.reset_core()

    def reset_core(self):
        for lane in self.lanes:
            lane.reset_core()
        self.events = {}
        self.overrun_count = 0
        self.read_drop_count = 0
        self.last_accept = None
        self.strobe_pending = 0
        self.subframe_pending = 0
        self.ready = [0] * self.lanes_count
        self.read_valid = 0
        self.read_data = 0
        self.responses = {}

    def rst_n_at(self, edge):
        if edge < 0:
            return 0
        return self.rst_n_history[min(edge, len(self.rst_n_history) - 1)]

    def in_reset(self, edge):
        """Region reset as seen by the logic that acts at this edge (pin flop, then region flop)."""
        return self.rst_n_at(edge - 2) == 0

    def reset_indication(self, sampled):
        """The core's reset indication as the node takes it for a request sampled at this time (ns from
        edge 0): 1, 0, or None where either may come. While the reset lasts the caller keeps its requests
        inside it."""
        if self.indication_end is None:
            return 1
        if sampled >= self.indication_end + NODE_LAG_NS + NODE_MARGIN_NS:
            return 0
        return None

    def node_quiet(self, sampled):
        return self.reset_indication(sampled) == 0

    def ring_reset(self):
        self.node_reset_seen = 1

    def schedule(self, edge, event):
        self.events.setdefault(edge, []).append(event)

    # one clk edge

    def step(self, rst_n=1, ant_valid=0, ant_data=0, slot_strobe=0, slot_subframe=0,
             rd_en=0, rd_lane=0, rd_addr=0):
        """Advance to the next edge with these inputs sampled there; returns the read outcome or None."""
        self.edge += 1
        edge = self.edge
        self.rst_n_history.append(rst_n)

        if self.in_reset(edge):
            self.reset_core()
            self.indication_end = None
            self.node_reset_seen = 1
            return None
        if self.indication_end is None:
            self.indication_end = max(edge + INDICATION_HOLD + 1, self.access_open_until)

        # the status word is taken at the rise of fft_sym_ready, before this edge's events
        previous_complete = [lane.complete for lane in self.lanes]
        for index, lane in enumerate(self.lanes):
            if previous_complete[index] and not self.ready[index]:
                lane.take_status()

        for event in self.events.pop(edge, []):
            kind = event[0]
            if kind == "vector":
                self.vector(*event[1:])
            elif kind == "timing":
                self.symbol_timing(*event[1:])
            elif kind == "write":
                self.write_word(*event[1:])
            elif kind == "broken":
                event[1].complete = 0
                event[1].broken = min(event[1].broken + 1, BROKEN_LIMIT)
            elif kind == "status":
                self.responses[event[1]] = event[2].status
        self.ready = previous_complete

        response = self.responses.pop(edge, None)
        self.read_valid = int(response is not None)
        if response is not None:
            self.read_data = response

        read = None
        if rd_en:
            read = self.read_request(edge, rd_lane, rd_addr)

        if slot_strobe:
            self.strobe_pending = 1
            self.subframe_pending |= slot_subframe
        if ant_valid:
            if self.last_accept is None or edge - self.last_accept >= 8:
                self.last_accept = edge
                self.schedule(edge + 2, ("vector", edge, ant_data, self.strobe_pending, self.subframe_pending))
                self.strobe_pending = 0
                self.subframe_pending = 0
            else:
                self.overrun_count = min(self.overrun_count + 1, 0xFFFF)
        return read

    # data path, computed at edge 2 of the vector when the set is copied

    def vector(self, capture, data, tag, subframe):
        samples = unpack_vector(data)
        for lane in self.lanes:
            config = None
            if tag and lane.armed:
                eligible = subframe or (lane.pending["numerology_15khz"] == 0 and lane.shadow["numerology_15khz"] == 0)
                if eligible:
                    lane.pending = dict(lane.shadow)
                    lane.weights = list(lane.shadow_weights)
                    lane.armed = False
                    lane.apply_count = (lane.apply_count + 1) & 0xFF
                    lane.requant_config = dict(lane.pending)
                    lane.resampler_config = dict(lane.pending)
                    config = dict(lane.pending)

            sum_i = 0
            sum_q = 0
            for (x_i, x_q), (w_i, w_q) in zip(samples, lane.weights):
                sum_i += x_i * w_i - x_q * w_q
                sum_q += x_i * w_q + x_q * w_i
            scale = lane.requant_config["scale"]
            output = self.resample(lane, requantize(sum_i, scale), requantize(sum_q, scale), tag)
            if output is not None:
                self.schedule(capture + 21, ("timing", lane, output, tag, subframe, config, capture))

    def resample(self, lane, y_i, y_q, tag):
        config = lane.resampler_config
        if config["numerology_15khz"] == 0:
            return (y_i, y_q)
        if tag:
            lane.phase = 0
            lane.decimation = 0
        else:
            lane.phase = (lane.phase + config["nco_increment"]) & 0xFFFF
        lane.history = [nco_rotate(y_i, y_q, lane.phase)] + lane.history[:10]
        produce = lane.decimation % 2 == 0
        lane.decimation += 1
        if not produce:
            return None
        acc_i = sum(h * u[0] for h, u in zip(HALFBAND, lane.history))
        acc_q = sum(h * u[1] for h, u in zip(HALFBAND, lane.history))
        return (sat16((acc_i + (1 << 15)) >> 16), sat16((acc_q + (1 << 15)) >> 16))

    # symbol timing at edge 21, word assembly at 22, SRAM write at 23

    def symbol_timing(self, lane, output, tag, subframe, config, capture):
        edge = capture + 21
        if tag:
            lane.tags = (lane.tags + 1) & 0xF
            lane.second = int(not subframe)
            if config is not None:
                lane.timing_config = config
            if lane.state == "useful" and lane.count >= 1:
                lane.short_symbols = min(lane.short_symbols + 1, 0xFFFF)
                self.schedule(edge + 1, ("broken", lane))
            lane.started = True
            lane.symbol = 0
            lane.count = 0
            lane.word = 0
            lane.remaining = lane.timing_config["prefix_first"]
            lane.state = "prefix" if lane.remaining else "useful"
        if not lane.started:
            return
        config = lane.timing_config
        if lane.state == "prefix":
            lane.remaining -= 1
            if lane.remaining == 0:
                lane.state = "useful"
                lane.count = 0
            return
        if lane.state != "useful":
            return
        slot = lane.count % 8
        lane.word |= ((output[0] & 0xFFFF) | ((output[1] & 0xFFFF) << 16)) << (32 * slot)
        lane.count += 1
        samples = 8 * config["grid_words"]
        if slot == 7:
            address = lane.count // 8 - 1
            self.schedule(edge + 2, ("write", lane, address, lane.word, address == 0,
                                     lane.count == samples, config["grid_words"]))
            lane.word = 0
        if lane.count == samples:
            lane.finished = (lane.symbol, config["numerology_15khz"], lane.second)
            lane.symbol += 1
            lane.count = 0
            if lane.symbol >= config["symbols"]:
                lane.state = "done"
            else:
                lane.remaining = config["prefix_normal"]
                lane.state = "prefix" if lane.remaining else "useful"

    def write_word(self, lane, address, word, first, last, grid):
        lane.sram[address >> 8][address & 0xFF] = word
        if last:
            lane.complete = 1
            lane.completed_grid = grid
        elif first:
            lane.complete = 0

    # read path

    def read_request(self, edge, lane_index, address):
        """A status read's word is known only after edge + 3, so it returns data None and its response is
        filled in then."""
        lane_index &= (1 << lane_code_bits(self.lanes_count)) - 1
        if lane_index == status_code(self.lanes_count):
            if address >= self.lanes_count:
                return {"valid": 0, "data": 0}
            self.schedule(edge + 3, ("status", edge + 5, self.lanes[address]))
            return {"valid": 1, "data": None}
        if lane_index >= self.lanes_count:
            return {"valid": 0, "data": 0}
        lane = self.lanes[lane_index]

        # complete as sampled at edge + 2, and the words written up to edge + 1
        complete = lane.complete
        grid = lane.completed_grid
        data = lane.sram[address >> 8][address & 0xFF]
        for event in self.events.get(edge + 1, []):
            if event[0] == "write" and event[1] is lane:
                if event[5]:
                    complete, grid = 1, event[6]
                elif event[4]:
                    complete = 0
                if event[2] == address:
                    data = event[3]
            elif event[0] == "broken" and event[1] is lane:
                complete = 0
        collision = any(event[0] == "write" and event[1] is lane and (event[2] >> 8) == (address >> 8)
                        for event in self.events.get(edge + 2, []))

        if complete and not collision and address < grid:
            self.responses[edge + 5] = data
            return {"valid": 1, "data": data}
        self.read_drop_count = min(self.read_drop_count + 1, 0xFFFF)
        return {"valid": 0, "data": 0}

    # register block, from the ring

    def core_access(self, write, address, data, sampled):
        """Returns (resp, data) as the core answers a ring request sampled at that time (ns from edge 0);
        refusals echo the request's data."""
        indication = self.reset_indication(sampled)
        assert indication is not None, "core request may meet the end of the reset indication"
        if indication:
            return RESP_ERROR, data
        if address == 0x010:
            if write:
                self.overrun_count = 0
                return RESP_OK, data
            return RESP_OK, self.overrun_count
        if address == 0x011:
            if write:
                self.read_drop_count = 0
                return RESP_OK, data
            return RESP_OK, self.read_drop_count
        if address == 0x012:
            if write:
                return RESP_ERROR, data
            return RESP_OK, self.lanes_count
        if address < 0x100 or address >= 0x100 + 0x20 * self.lanes_count:
            return RESP_ERROR, data
        lane = self.lanes[(address - 0x100) >> 5]
        offset = address & 0x1F
        if offset < 8:
            if not write:
                return RESP_OK, pack_weight(*lane.shadow_weights[offset])
            if lane.armed:
                return RESP_ERROR, data
            weights = list(lane.shadow_weights)
            weights[offset] = (signed(data, 10), signed(data >> 16, 10))
            lane.shadow_weights = weights
            return RESP_OK, data
        if offset in FIELD_OF_REG:
            name, mask = FIELD_OF_REG[offset]
            if not write:
                return RESP_OK, lane.shadow[name]
            value = data & mask
            if lane.armed:
                return RESP_ERROR, data
            if name == "grid_words" and not 1 <= value <= 512:
                return RESP_ERROR, data
            if name == "symbols" and value == 0:
                return RESP_ERROR, data
            lane.shadow[name] = value
            return RESP_OK, data
        if offset == REG_COMMIT:
            if write:
                lane.armed = bool(data & 1)
                return RESP_OK, data
            return RESP_OK, int(lane.armed)
        if offset == REG_SHORT:
            if write:
                lane.short_symbols = 0
                return RESP_OK, data
            return RESP_OK, lane.short_symbols
        if offset == REG_STATUS:
            if write:
                return RESP_ERROR, data
            return RESP_OK, (lane.timing_config["numerology_15khz"] | (lane.complete << 1)
                             | (lane.apply_count << 8))
        return RESP_ERROR, data

    def cut_access(self, write, address, data, reset_after_ns, sampled, effect):
        """Returns (resp, data) for a core access that a core reset meets, or None where either may come.
        effect: the edge at which the reset takes effect."""
        response = cut_response(reset_after_ns)

        # the indication also lasts until the node has given the access up, which it does once it sees bit 0
        self.access_open_until = effect + NODE_LAG_NS + 10
        if response == RESP_OK:
            return self.core_access(write, address, data, sampled)
        if response == RESP_ERROR:
            return RESP_ERROR, data
        return None

    def local_access(self, write, address, data, sampled):
        if write:
            return RESP_ERROR, data
        if address == 0x000:
            return RESP_OK, ID_VALUE

        # bit 1 is sticky until a read that finds bit 0 low
        in_reset = self.reset_indication(sampled)
        assert in_reset is not None, "NODE_STATUS read may meet the end of the reset indication"
        value = in_reset | ((self.node_reset_seen | in_reset) << 1)
        if not in_reset:
            self.node_reset_seen = 0
        return RESP_OK, value


def cut_response(reset_after_ns):
    if reset_after_ns < CUT_ERROR_BEFORE_NS:
        return RESP_ERROR
    if reset_after_ns >= CUT_OK_FROM_NS:
        return RESP_OK
    return None


def ring_pass(frame):
    """Frame that a node passes on, or None when it consumes the frame."""
    if frame["resp"] != RESP_REQUEST:
        return dict(frame)
    if frame["hop"] != 0:
        passed = dict(frame)
        passed["hop"] = frame["hop"] - 1
        return passed
    return None
