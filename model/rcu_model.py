import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))

from gen_tables import BASE, LIMITS, SHADOW, SLOPE, signed  # noqa: E402

# SIZES
PARTITIONS = 4
LANES = 16
UNITS = 64
COLUMNS = 128
TRACKS = 32
MEMORY_WORDS = 512
FIFO_DEPTH = 8
ACC_WIDTH = 24
SUM_WIDTH = 27

# OPCODES
OP_WEIGHT_LOAD = 0x1
OP_CHECKSUM_LOAD = 0x2
OP_SCALE_LOAD = 0x3
OP_CONFIG = 0x4
OP_STATE_LOAD = 0x5
OP_STATE_UNLOAD = 0x6
OP_STEP = 0x7
OP_ERROR = 0xE
OP_TRAILER = 0xF

FIXED_LENGTHS = {OP_CONFIG: 0, OP_STATE_LOAD: 32, OP_STATE_UNLOAD: 0, OP_STEP: 8}
STEP_BEATS = 8
STATE_BEATS = 32
RESULT_BEATS = 16

# STATUS BITS
ST_NOT_CONFIGURED = 1 << 13
ST_BAD_COMMAND = 1 << 14
ST_ABORTED = 1 << 15
ST_COMMITTED = 1 << 16
ST_ALARM = 1 << 17

LSTM = 0
GRU = 1
UNLIMITED = 0xFFFFFF

MASK64 = (1 << 64) - 1


class StimulusError(Exception):
    """The stimulus would stall the sender or wait for output that never comes."""


# ARITHMETIC

def wrap(value, bits):
    return signed(value, bits)


def sat16(value):
    return max(-32768, min(32767, value))


def requantize(acc, multiplier, shift):
    return sat16((acc * multiplier) >> shift)


def main_nonlinearity(name, q):
    segment = q >> 10
    fraction = q & 0x3FF
    low, high = LIMITS[name]
    return max(low, min(high, BASE[name][segment] + ((SLOPE[name][segment] * fraction) >> 10)))


def shadow_nonlinearity(name, q):
    return SHADOW[name][q >> 8]


def shadow_distance(name, q):
    return abs((main_nonlinearity(name, q) >> 8) - shadow_nonlinearity(name, q))


def tolerance_bound():
    """Largest main-to-shadow distance over every input of both functions."""
    return max(shadow_distance(name, q) for name in BASE for q in range(-32768, 32768))


def h_to_int8(h):
    return h >> 8


def tanh_input(c):
    if c >= 16384:
        return 32767
    if c < -16384:
        return -32768
    return 2 * c


def weight_byte(word, lane):
    return signed(word >> (8 * (lane % 8)), 8)


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def checksum_word(word_a, word_b):
    total = sum(weight_byte(word_a, lane) for lane in range(8))
    total += sum(weight_byte(word_b, lane) for lane in range(8))
    return total & 0xFFFF


def state_word(h, c):
    return ((h & 0xFFFF) << 16) | (c & 0xFFFF)


def split_state_word(word):
    return signed(word >> 16, 16), signed(word, 16)


# PACKETS

def header(opcode, length=0, fields=0):
    return (opcode << 60) | (length << 48) | fields


def trailer(status):
    return (OP_TRAILER << 60) | status


def weight_load(partition, bank, first, words):
    fields = (partition << 40) | (bank << 32) | first
    return [header(OP_WEIGHT_LOAD, len(words), fields)] + list(words)


def checksum_load(partition, first, words):
    fields = (partition << 40) | first
    return [header(OP_CHECKSUM_LOAD, len(words), fields)] + [word & 0xFFFF for word in words]


def scale_load(first, entries):
    payload = [(multiplier & 0xFFFF) | ((shift & 0x1F) << 16) for multiplier, shift in entries]
    return [header(OP_SCALE_LOAD, len(payload), first)] + payload


def configuration(cell_type, tolerance, alarm_clear=False):
    return [header(OP_CONFIG, 0, (int(alarm_clear) << 16) | (tolerance << 8) | cell_type)]


def state_load(track, words):
    payload = [(words[2 * beat + 1] << 32) | words[2 * beat] for beat in range(STATE_BEATS)]
    return [header(OP_STATE_LOAD, STATE_BEATS, track)] + payload


def state_unload(track):
    return [header(OP_STATE_UNLOAD, 0, track)]


def step_packet(track, x):
    payload = [pack_bytes(x[8 * beat:8 * beat + 8]) for beat in range(STEP_BEATS)]
    return [header(OP_STEP, STEP_BEATS, track)] + payload


def is_bad_command(beat):
    opcode = beat >> 60
    length = (beat >> 48) & 0xFFF
    if opcode == 0 or opcode >= 0x8:
        return True
    return opcode in FIXED_LENGTHS and length != FIXED_LENGTHS[opcode]


class InputPacket:
    def __init__(self, beat):
        self.header = beat
        self.opcode = beat >> 60
        self.length = (beat >> 48) & 0xFFF
        self.bad = is_bad_command(beat)
        self.track = beat & 0x1F
        self.payload = []
        self.started = False
        self.consumed = 0
        self.decoded = False
        self.alarm_free = False

    @property
    def is_step(self):
        return self.opcode == OP_STEP and not self.bad

    @property
    def complete(self):
        return len(self.payload) == self.length


class OutputPacket:
    def __init__(self, beats, track=None, alarm_open=False, alarm_free=False):
        self.beats = beats
        self.track = track
        self.taken = 0
        self.alarm_open = alarm_open                # a step's status bit 17 that a bad header may set
        self.alarm_free = alarm_free


class StepReport:
    """Everything a step computed, for tests and case generation."""

    def __init__(self):
        self.accumulators = {}
        self.predicted = {}
        self.drained = {}
        self.q = {}
        self.main = {}
        self.shadow = {}
        self.distances = []
        self.rh8 = None
        self.status = 0
        self.committed = False
        self.new_state = None


class RcuModel:
    def __init__(self):
        self.weights = [[[0] * MEMORY_WORDS for _ in range(2)] for _ in range(PARTITIONS)]
        self.checksums = [[0] * MEMORY_WORDS for _ in range(PARTITIONS)]
        self.state = [[0] * MEMORY_WORDS for _ in range(4)]
        self.expected = []
        self.order_free = {}
        self.unconfirmed = []
        self.packets_received = 0
        self.grant = None
        self.reports = []
        self._clear_core()
        self._clear_input()
        self.outgoing = []

    # CORE REGISTERS

    def _clear_core(self):
        self.cell_type = LSTM
        self.tolerance = 0
        self.alarm = 0
        self.weights_loaded = False
        self.checksums_loaded = False
        self.scales_loaded = False
        self.scales = [(0, 0)] * 4
        self.track_valid = [False] * TRACKS

    def _clear_input(self):
        self.incoming = []
        self.discard = 0

    @property
    def configured(self):
        return self.weights_loaded and self.checksums_loaded and self.scales_loaded

    # STATE MEMORY

    def read_state(self, track, unit):
        if not self.track_valid[track]:
            return 0, 0
        return split_state_word(self.state[unit & 3][(track << 4) | (unit >> 2)])

    def write_state(self, track, unit, word):
        self.state[unit & 3][(track << 4) | (unit >> 2)] = word & 0xFFFFFFFF

    # GEMV

    def weight(self, row, column):
        block, unit = divmod(row, UNITS)
        partition, lane = divmod(unit, LANES)
        word = self.weights[partition][lane // 8][COLUMNS * block + column]
        return weight_byte(word, lane)

    def run_block(self, block, vector, report):
        accumulators = []
        for unit in range(UNITS):
            row = UNITS * block + unit
            total = sum(self.weight(row, column) * vector[column] for column in range(COLUMNS))
            accumulators.append(wrap(total, ACC_WIDTH))
        failing = 0
        for partition in range(PARTITIONS):
            address = COLUMNS * block
            predicted = sum(signed(self.checksums[partition][address + column], 16) * vector[column]
                            for column in range(COLUMNS))
            drained = sum(accumulators[LANES * partition:LANES * (partition + 1)])
            predicted = wrap(predicted, SUM_WIDTH)
            drained = wrap(drained, SUM_WIDTH)
            report.predicted[(block, partition)] = predicted
            report.drained[(block, partition)] = drained
            if predicted != drained:
                failing |= (1 << partition) | (1 << (4 + block))
        report.accumulators[block] = accumulators
        return accumulators, failing

    def lane_pass(self, name, values, shadow_bit, report, key):
        results = []
        failing = 0
        for q in values:
            y = main_nonlinearity(name, q)
            s = shadow_nonlinearity(name, q)
            distance = abs((y >> 8) - s)
            report.distances.append(distance)
            if distance > self.tolerance:
                failing = shadow_bit
            results.append(y)
        report.q[key] = list(values)
        report.main[key] = results
        return results, failing

    def requantize_block(self, block, accumulators):
        multiplier, shift = self.scales[block]
        return [requantize(acc, multiplier, shift) for acc in accumulators]

    # STEP

    def step(self, track, x):
        report = StepReport()
        self.reports.append(report)
        old = [self.read_state(track, unit) for unit in range(UNITS)]
        if not self.configured:
            report.status = ST_NOT_CONFIGURED | (ST_ALARM if self.alarm else 0)
            return report
        h = [pair[0] for pair in old]
        c = [pair[1] for pair in old]
        h8 = [h_to_int8(value) for value in h]
        vector = list(x) + h8
        status = 0
        if self.cell_type == LSTM:
            gates = []
            for block, name in enumerate(("sigmoid", "sigmoid", "tanh", "sigmoid")):
                accumulators, failing = self.run_block(block, vector, report)
                status |= failing
                q = self.requantize_block(block, accumulators)
                values, failing = self.lane_pass(name, q, 1 << (8 + block), report, block)
                status |= failing
                gates.append(values)
            i, f, g, o = gates
            fc = [(f[u] * c[u]) >> 15 for u in range(UNITS)]
            ig = [(i[u] * g[u]) >> 15 for u in range(UNITS)]
            c_new = [sat16(fc[u] + (ig[u] >> 4)) for u in range(UNITS)]
            t = [tanh_input(value) for value in c_new]
            tanh_c, failing = self.lane_pass("tanh", t, 1 << 12, report, "tanh_c")
            status |= failing
            h_new = [(o[u] * tanh_c[u]) >> 15 for u in range(UNITS)]
        else:
            accumulators, failing = self.run_block(0, vector, report)
            status |= failing
            r, failing = self.lane_pass("sigmoid", self.requantize_block(0, accumulators), 1 << 8, report, 0)
            status |= failing
            accumulators, failing = self.run_block(1, vector, report)
            status |= failing
            z, failing = self.lane_pass("sigmoid", self.requantize_block(1, accumulators), 1 << 9, report, 1)
            status |= failing
            rh8 = [(r[u] * h8[u]) >> 15 for u in range(UNITS)]
            report.rh8 = rh8
            vector = list(x) + rh8
            accumulators, failing = self.run_block(2, vector, report)
            status |= failing
            n, failing = self.lane_pass("tanh", self.requantize_block(2, accumulators), 1 << 10, report, 2)
            status |= failing
            h_new = [sat16(n[u] + ((z[u] * (h[u] - n[u])) >> 15)) for u in range(UNITS)]
            c_new = [0] * UNITS
        report.new_state = list(zip(h_new, c_new))
        if status:
            self.alarm = 1
        else:
            for unit in range(UNITS):
                self.write_state(track, unit, state_word(h_new[unit], c_new[unit]))
            self.track_valid[track] = True
            report.committed = True
            status |= ST_COMMITTED
        report.status = status | (ST_ALARM if self.alarm else 0)
        return report

    # OUTPUT PACKETS

    def step_result(self, track, status, alarm_free=False):
        beats = [header(OP_STEP, RESULT_BEATS, track)]
        for beat in range(RESULT_BEATS):
            word = 0
            for index in range(4):
                h, _ = self.read_state(track, 4 * beat + index)
                word |= (h & 0xFFFF) << (16 * index)
            beats.append(word)
        beats.append(trailer(status))
        # Only a step that runs reads the alarm after its header, and a set bit stays set.
        alarm_open = not status & (ST_NOT_CONFIGURED | ST_ALARM)
        return OutputPacket(beats, track, alarm_open, alarm_open and alarm_free)

    def unload_result(self, track):
        beats = [header(OP_STATE_UNLOAD, STATE_BEATS, track)]
        for beat in range(STATE_BEATS):
            low = state_word(*self.read_state(track, 2 * beat))
            high = state_word(*self.read_state(track, 2 * beat + 1))
            beats.append((high << 32) | low)
        beats.append(trailer(0))
        return OutputPacket(beats, track)

    def error_report(self, bad_header):
        fields = ((bad_header >> 60) << 8) | (bad_header & 0x1F)
        return OutputPacket([header(OP_ERROR, 0, fields), trailer(ST_BAD_COMMAND | ST_ALARM)])

    # DECODER

    def _may_start(self, packet):
        if packet.is_step:
            if len(self.outgoing) >= 2:
                return False
            return all(waiting.track != packet.track for waiting in self.outgoing)
        return not self.outgoing

    def _start(self, packet):
        # Load flags are set by the header, so a cut load still counts as a load.
        if packet.bad:
            return
        if packet.opcode == OP_WEIGHT_LOAD:
            self.weights_loaded = True
        elif packet.opcode == OP_CHECKSUM_LOAD:
            self.checksums_loaded = True
        elif packet.opcode == OP_SCALE_LOAD:
            self.scales_loaded = True

    def _consume(self, packet, index, beat):
        if packet.bad:
            return
        fields = packet.header
        if packet.opcode == OP_WEIGHT_LOAD:
            partition = (fields >> 40) & 3
            bank = (fields >> 32) & 1
            address = ((fields & 0x1FF) + index) % MEMORY_WORDS
            self.weights[partition][bank][address] = beat
        elif packet.opcode == OP_CHECKSUM_LOAD:
            partition = (fields >> 40) & 3
            address = ((fields & 0x1FF) + index) % MEMORY_WORDS
            self.checksums[partition][address] = beat & 0xFFFF
        elif packet.opcode == OP_SCALE_LOAD:
            entry = ((fields & 3) + index) % 4
            self.scales[entry] = (beat & 0xFFFF, (beat >> 16) & 0x1F)
        elif packet.opcode == OP_STATE_LOAD:
            for half in range(2):
                self.write_state(packet.track, 2 * index + half, beat >> (32 * half))

    def _finish(self, packet):
        if packet.bad:
            self.outgoing.append(self.error_report(packet.header))
        elif packet.opcode == OP_CONFIG:
            self.cell_type = packet.header & 1
            self.tolerance = (packet.header >> 8) & 0xFF
            if (packet.header >> 16) & 1:
                self.alarm = 0
        elif packet.opcode == OP_STATE_LOAD:
            self.track_valid[packet.track] = True
        elif packet.opcode == OP_STATE_UNLOAD:
            self.outgoing.append(self.unload_result(packet.track))
        elif packet.opcode == OP_STEP:
            x = [signed(packet.payload[column // 8] >> (8 * (column % 8)), 8) for column in range(UNITS)]
            report = self.step(packet.track, x)
            self.outgoing.append(self.step_result(packet.track, report.status, packet.alarm_free))

    def _settle(self):
        progress = True
        while progress:
            progress = False
            while self.incoming:
                packet = self.incoming[0]
                if not packet.decoded:
                    # The decoder holds the header while the packet waits for its turn. A bad one,
                    # or a step that finds the unit unconfigured, sets the alarm from then on.
                    packet.decoded = True
                    if packet.bad or (packet.is_step and not self.configured):
                        self.alarm = 1
                if not packet.started:
                    if not self._may_start(packet):
                        break
                    packet.started = True
                    self._start(packet)
                while packet.consumed < len(packet.payload):
                    self._consume(packet, packet.consumed, packet.payload[packet.consumed])
                    packet.consumed += 1
                if not packet.complete:
                    break
                self._finish(packet)
                self.incoming.pop(0)
                progress = True
            while self.outgoing and (self.grant is None or self.grant > 0):
                packet = self.outgoing[0]
                self.expected.append(packet.beats[packet.taken])
                packet.taken += 1
                if self.grant is not None:
                    self.grant -= 1
                if packet.taken == len(packet.beats):
                    self.outgoing.pop(0)
                    self.packets_received += 1
                    if packet.alarm_open:
                        self.unconfirmed.append((self.packets_received, len(self.expected) - 1))
                        if packet.alarm_free:
                            self.order_free[len(self.expected) - 1] = ST_ALARM
                progress = True

    # PORT EVENTS

    def beat(self, data):
        data &= MASK64
        if self.discard:
            self.discard -= 1
        elif self.incoming and not self.incoming[-1].complete:
            self.incoming[-1].payload.append(data)
        else:
            packet = InputPacket(data)
            if packet.bad:
                self._free_alarm_bits()
            self.incoming.append(packet)
        self._settle()
        if self.unconsumed_beats() > FIFO_DEPTH:
            raise StimulusError("the input FIFO would stay full and stall the sender")

    def _free_alarm_bits(self):
        # A bad header that arrives after a step's header and before the receiver is known to have
        # its result may or may not show in that result's status bit 17.
        for packet in self.incoming:
            packet.alarm_free = packet.alarm_free or packet.is_step
        for packet in self.outgoing:
            packet.alarm_free = packet.alarm_free or packet.alarm_open
        for _, index in self.unconfirmed:
            self.order_free[index] = ST_ALARM

    def unconsumed_beats(self):
        return sum(1 + len(packet.payload) for packet in self.incoming if not packet.started)

    def ready(self, count):
        self.grant = None if count == UNLIMITED else count
        self._settle()

    def wait_out(self, count):
        if self.packets_received < count:
            raise StimulusError(f"only {self.packets_received} of {count} output packets can arrive")
        self.unconfirmed = [entry for entry in self.unconfirmed if entry[0] > count]

    def pending_input(self):
        """Complete packets that were taken on pkt_in but not executed."""
        return [packet for packet in self.incoming if packet.complete]

    def cut_input(self):
        if self.incoming and not self.incoming[-1].complete:
            return self.incoming[-1]
        return None

    def reset(self, core, fab):
        cut = self.cut_input()
        if cut is not None and not cut.bad and cut.opcode == OP_STATE_LOAD:
            raise StimulusError("a cut state load leaves its words undefined in this model")
        # A reset meets a quiet unit, so every result that had been sent is with the receiver.
        self.unconfirmed = []
        if core and fab:
            self._clear_core()
            self._clear_input()
            self.outgoing = []
        elif core:
            self._clear_core()
            self._clear_input()
            if cut is not None:
                self.discard = cut.length - len(cut.payload)
            if self.outgoing and self.outgoing[0].taken:
                # The fabric side finishes the cut packet to its header's length with zero
                # beats, so that the receiver's framing holds, and ends it with the aborted trailer.
                cut_packet = self.outgoing[0]
                zeros = len(cut_packet.beats) - cut_packet.taken - 1
                aborted = OutputPacket([0] * zeros + [trailer(ST_ABORTED)])
                self.outgoing = [aborted]
            else:
                self.outgoing = []
        elif fab:
            self._clear_input()
            if self.outgoing:
                self.outgoing[0].taken = 0
        self._settle()
