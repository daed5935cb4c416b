import math
import random
import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

PHASE_BITS = 20
PHASE_MODULUS = 1 << PHASE_BITS
QUARTER_TURN = 1 << 18
LANES = 8
LATENCY = 273
SPACING = 256
CUT_AGE = 256
MIN_WORDS = 17
PREAMBLE_WORDS = 16
PREAMBLE_SYMBOLS = PREAMBLE_WORDS * LANES
ESTIMATE_DEADLINE = 240
WINDOW_BEFORE = 16
WINDOW_AFTER = 15
COUNTER_MASK = 0xFFFFFFFF

CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652,
                 326, 163, 81, 41, 20, 10, 5, 3, 1)

CTRL = 0x00
FIXED_FREQ = 0x04
CLEAR = 0x08
STATUS = 0x0C
PREAMBLE0 = 0x10
BURSTS_IN = 0x30
BURSTS_OUT = 0x34
DROPPED = 0x38
ABORTED = 0x3C
LAST_FREQ = 0x40
LAST_PHASE = 0x44

COUNTER_NAMES = ("BURSTS_IN", "BURSTS_OUT", "DROPPED", "ABORTED")
COUNTER_ADDRESSES = (BURSTS_IN, BURSTS_OUT, DROPPED, ABORTED)

OKAY = 0
SLVERR = 2


def read_num_tiles(path=None):
    path = Path(path) if path else Path(__file__).resolve().parent.parent / "rtl" / "dingo_pkg.sv"
    match = re.search(r"localparam\s+int\s+NUM_TILES\s*=\s*(\d+)", path.read_text())
    if not match:
        raise ValueError(f"NUM_TILES not found in {path}")
    return int(match.group(1))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return signed(value, 32)


# sine table and coefficients

SINE = [round(256 * math.sin(math.pi * offset / 512)) for offset in range(257)]


def coefficients(angle):
    quadrant, offset = (angle >> 8) & 3, angle & 255
    if quadrant == 0:
        return SINE[256 - offset], SINE[offset]
    if quadrant == 1:
        return -SINE[offset], SINE[256 - offset]
    if quadrant == 2:
        return -SINE[256 - offset], -SINE[offset]
    return SINE[offset], -SINE[256 - offset]


COSINE_TABLE = np.array([coefficients(a)[0] for a in range(1024)], dtype=np.int64)
SINE_TABLE = np.array([coefficients(a)[1] for a in range(1024)], dtype=np.int64)


def tile_test_phases(num_tiles):
    # exact rounding, half up
    return [((2 * (k * 2 - num_tiles) * 512 + num_tiles) // (2 * num_tiles)) % 4096
            for k in range(num_tiles)]


# estimator

def cordic(x0, y0):
    x, y = wrap32(x0), wrap32(y0)
    angle = 0
    if x < 0:
        x, y, angle = wrap32(-x), wrap32(-y), 1 << 19
    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, angle = wrap32(x + (y >> i)), wrap32(y - (x >> i)), angle + step
        else:
            x, y, angle = wrap32(x - (y >> i)), wrap32(y + (x >> i)), angle - step
    return angle % PHASE_MODULUS


@dataclass(frozen=True)
class Estimate:
    freq: int
    theta: int
    quadrant: int
    remainder: int

    @property
    def last_freq(self):
        return self.freq

    @property
    def last_phase(self):
        return self.theta | (self.quadrant << 20)


def pattern_bits(preamble):
    return [(preamble[i // 32] >> (i % 32)) & 1 for i in range(256)]


def known_data_removed(symbols_i, symbols_q, preamble):
    bits = pattern_bits(preamble)
    removed_i, removed_q = [], []
    for n in range(PREAMBLE_SYMBOLS):
        p_i, p_q = 1 - 2 * bits[2 * n], 1 - 2 * bits[2 * n + 1]
        y_i, y_q = int(symbols_i[n]), int(symbols_q[n])
        removed_i.append(p_i * y_i + p_q * y_q)
        removed_q.append(p_i * y_q - p_q * y_i)
    return removed_i, removed_q


def estimate(symbols_i, symbols_q, preamble, bypass=False, fixed_freq=0):
    z_i, z_q = known_data_removed(symbols_i, symbols_q, preamble)

    # first pass
    if bypass:
        freq = fixed_freq % PHASE_MODULUS
    else:
        sum_i = sum(z_i[n] * z_i[n - 1] + z_q[n] * z_q[n - 1] for n in range(1, PREAMBLE_SYMBOLS))
        sum_q = sum(z_q[n] * z_i[n - 1] - z_i[n] * z_q[n - 1] for n in range(1, PREAMBLE_SYMBOLS))
        freq = cordic(sum_i, sum_q)
    step = signed(freq, PHASE_BITS)

    # second pass
    sum_i = sum_q = 0
    for n in range(PREAMBLE_SYMBOLS):
        angle = ((n * step) % PHASE_MODULUS) >> 10
        c, s = coefficients(angle)
        sum_i += z_i[n] * c + z_q[n] * s
        sum_q += z_q[n] * c - z_i[n] * s
    theta = cordic(sum_i, sum_q)

    # seed split
    quadrant = ((theta + (1 << 17)) >> 18) % 4
    remainder = (theta - quadrant * QUARTER_TURN) % PHASE_MODULUS
    return Estimate(freq, theta, quadrant, remainder)


# tiles, selection and unwrap

def slice_error(x):
    return (x % 16) - 8


def decision(x):
    return 16 * (np.asarray(x) // 16) + 8


def saturate(x, bits=6):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return np.clip(x, low, high)


def window_sums(distance, segments):
    total = np.zeros_like(distance)
    for low, high in segments:
        cumulative = np.zeros((distance.shape[0], high - low + 1), dtype=np.int64)
        cumulative[:, 1:] = np.cumsum(distance[:, low:high], axis=1)
        n = np.arange(low, high)
        upper = np.minimum(n + WINDOW_AFTER + 1, high) - low
        lower = np.maximum(n - WINDOW_BEFORE, low) - low
        total[:, low:high] = cumulative[:, upper] - cumulative[:, lower]
    return total


@dataclass
class Recovery:
    out_i: np.ndarray
    out_q: np.ndarray
    winner: np.ndarray
    quadrant: np.ndarray
    metric: np.ndarray
    phase: np.ndarray


def recover(symbols_i, symbols_q, seed, num_tiles):
    symbols_i = np.asarray(symbols_i, dtype=np.int64)
    symbols_q = np.asarray(symbols_q, dtype=np.int64)
    count = len(symbols_i)
    if count < MIN_WORDS * LANES or count % LANES:
        raise ValueError(f"a burst holds whole words and at least {MIN_WORDS} of them")

    # phase accumulator and broadcast phase
    n = np.arange(count, dtype=np.int64)
    step = signed(seed.freq, PHASE_BITS)
    phase = ((seed.remainder + n * step) % PHASE_MODULUS) >> 8

    # rotation, rounding and saturation
    offsets = np.array(tile_test_phases(num_tiles), dtype=np.int64)[:, None]
    angle = ((phase[None, :] + offsets) % 4096) >> 2
    c, s = COSINE_TABLE[angle], SINE_TABLE[angle]
    rotated_i = saturate((symbols_i * c + symbols_q * s + 512) >> 10)
    rotated_q = saturate((symbols_q * c - symbols_i * s + 512) >> 10)

    # distance and windowed metric
    distance = np.minimum(slice_error(rotated_i) ** 2 + slice_error(rotated_q) ** 2, 63)
    segments = [(0, PREAMBLE_SYMBOLS), (PREAMBLE_SYMBOLS, count)]
    metric = window_sums(distance, segments) >> 2

    # selection
    keys = metric * 16 + np.arange(num_tiles, dtype=np.int64)[:, None]
    winner = np.argmin(keys, axis=0)
    chosen_i = rotated_i[winner, n]
    chosen_q = rotated_q[winner, n]

    # unwrap
    half = num_tiles // 2
    payload = winner[PREAMBLE_SYMBOLS:]
    previous = np.concatenate(([half], payload[:-1]))
    jump = payload - previous
    steps = np.where(jump < -half, 1, np.where(jump > half, -1, 0))
    quadrant = np.full(count, seed.quadrant, dtype=np.int64)
    quadrant[PREAMBLE_SYMBOLS:] = (seed.quadrant + np.cumsum(steps)) % 4

    def negate(x):
        return np.minimum(-x, 31)

    out_i = np.select([quadrant == 0, quadrant == 1, quadrant == 2],
                      [chosen_i, chosen_q, negate(chosen_i)], negate(chosen_q))
    out_q = np.select([quadrant == 0, quadrant == 1, quadrant == 2],
                      [chosen_q, negate(chosen_i), negate(chosen_q)], chosen_i)
    return Recovery(out_i, out_q, winner, quadrant, metric[winner, n], phase)


# ports

@dataclass(frozen=True)
class Word:
    valid: int = 0
    start: int = 0
    end: int = 0
    i: tuple = (0,) * LANES
    q: tuple = (0,) * LANES


IDLE = Word()


@dataclass(frozen=True)
class Output:
    check: int = 0
    valid: int = 0
    start: int = 0
    end: int = 0
    abort: int = 0
    i: tuple = (0,) * LANES
    q: tuple = (0,) * LANES


@dataclass
class Stimulus:
    rst_n: list
    axi_rst_n: list
    words: list

    @classmethod
    def idle(cls, length):
        return cls([1] * length, [1] * length, [IDLE] * length)

    def __len__(self):
        return len(self.words)


@dataclass
class AxiOp:
    kind: str
    address: int
    edge: int
    data: int = 0
    strobe: int = 0xF


@dataclass
class AxiResult:
    handshake: int | None = None
    response: int = OKAY
    read_data: int = 0
    certain: bool = True
    note: str = ""


@dataclass(frozen=True)
class Parameters:
    ctrl: int = 0
    fixed_freq: int = 0
    preamble: tuple = (0,) * 8

    @property
    def enable(self):
        return self.ctrl & 1

    @property
    def bypass(self):
        return (self.ctrl >> 1) & 1


@dataclass
class Burst:
    start: int
    params: Parameters
    words: list = field(default_factory=list)
    fate: str = "open"
    decided: int | None = None
    killed: int | None = None
    seed: Estimate | None = None
    recovery: Recovery | None = None

    @property
    def symbols(self):
        symbols_i = [x for word in self.words for x in word.i]
        symbols_q = [x for word in self.words for x in word.q]
        return symbols_i, symbols_q

    def estimate(self):
        if self.seed is None:
            symbols_i, symbols_q = self.symbols
            self.seed = estimate(symbols_i[:PREAMBLE_SYMBOLS], symbols_q[:PREAMBLE_SYMBOLS],
                                 self.params.preamble, self.params.bypass, self.params.fixed_freq)
        return self.seed

    def exit_edge(self, index):
        return self.start + index + LATENCY


@dataclass
class Result:
    outputs: list
    axi: list
    bursts: list
    refused: list
    counters: list
    hazards: list
    first_reset: int

    def burst_output(self, burst):
        words = []
        for index in range(len(burst.words)):
            edge = burst.exit_edge(index)
            if edge < len(self.outputs) and self.outputs[edge].valid:
                words.append(self.outputs[edge])
        return words


REGISTER_FILE_RESET = Parameters()
IDLE_STATE, OPEN_STATE, DISCARD_STATE = "idle", "open", "discard"


class Model:
    def __init__(self, num_tiles=None):
        self.num_tiles = num_tiles if num_tiles is not None else read_num_tiles()

    def run(self, stimulus, ops):
        return Simulation(self.num_tiles, stimulus, ops).run()


class Simulation:
    def __init__(self, num_tiles, stimulus, ops):
        self.num_tiles = num_tiles
        self.stimulus = stimulus
        self.ops = ops
        self.total = total = len(stimulus)
        self.hazards = []

        # synchronized resets
        self.core_reset = [c >= 2 and not stimulus.rst_n[c - 2] for c in range(total)]
        self.file_reset = [c % 2 == 0 and c >= 4 and not stimulus.axi_rst_n[c - 4]
                           for c in range(total)]
        if True not in self.core_reset or True not in self.file_reset:
            raise ValueError("the stimulus must reset both domains")
        self.first_reset = self.core_reset.index(True)
        self.first_file_reset = self.file_reset.index(True)

        # register file
        self.registers = None
        self.clear_pulse = {}
        self.queues = {"write": [], "read": []}
        for index, op in enumerate(ops):
            if op.kind not in self.queues:
                raise ValueError(f"unknown AXI op {op.kind}")
            if op.edge % 2:
                raise ValueError(f"AXI op at odd edge {op.edge}")
            self.queues[op.kind].append(index)
        self.cursor = {"write": 0, "read": 0}
        self.busy_until = {"write": -1, "read": -1}
        self.results = [AxiResult() for _ in ops]

        # core
        self.defined = False
        self.state = IDLE_STATE
        self.open_burst = None
        self.last_open = None
        self.counters = [0, 0, 0, 0]
        self.in_reset = 1
        self.estimate_value, self.estimate_certain = (0, 0), False
        self.bursts, self.refused = [], []
        self.pending_out = {}
        self.counter_trace = []

    def run(self):
        for c in range(self.total):
            writes = self.handshakes(c) if c % 2 == 0 else []
            if self.core_reset[c]:
                self.reset_core(c)
            elif self.defined:
                self.core_edge(c)
            elif self.stimulus.words[c].valid and c + 1 < self.first_reset:
                self.hazards.append(f"input at edge {c} before the first core reset")
            self.counter_trace.append(tuple(self.counters))
            if c % 2 == 0:
                for op, result in writes:
                    self.registers = self.write(op, result, c)
                if self.file_reset[c]:
                    self.registers = REGISTER_FILE_RESET
        outputs = self.outputs()
        self.check_timing()
        return Result(outputs, self.results, self.bursts, self.refused, self.counter_trace,
                      self.hazards, self.first_reset)

    # axi handshakes, sampled before the edge

    def handshakes(self, c):
        writes = []
        accepting = self.registers is not None and not self.file_reset[c]
        for kind in ("write", "read"):
            if self.cursor[kind] >= len(self.queues[kind]):
                continue
            index = self.queues[kind][self.cursor[kind]]
            op = self.ops[index]
            if op.edge > c or not accepting or self.busy_until[kind] >= c:
                continue
            self.results[index].handshake = c
            self.busy_until[kind] = c + 2
            self.cursor[kind] += 1
            if kind == "read":
                self.read(op, self.results[index])
            else:
                writes.append((op, self.results[index]))
        return writes

    def read(self, op, result):
        offset = op.address & 0xFC
        registers = self.registers
        result.response = OKAY
        if offset == CTRL:
            result.read_data = registers.ctrl
        elif offset == FIXED_FREQ:
            result.read_data = registers.fixed_freq
        elif offset == CLEAR:
            result.read_data = 0
        elif PREAMBLE0 <= offset < PREAMBLE0 + 32:
            result.read_data = registers.preamble[(offset - PREAMBLE0) // 4]
        elif offset in (STATUS, *COUNTER_ADDRESSES, LAST_FREQ, LAST_PHASE):
            if not self.defined:
                result.certain, result.note = False, "core read before the first core reset"
            if offset == STATUS:
                result.read_data = self.in_reset
            elif offset in COUNTER_ADDRESSES:
                result.read_data = self.counters[COUNTER_ADDRESSES.index(offset)]
            else:
                result.read_data = self.estimate_value[offset == LAST_PHASE]
                if not self.estimate_certain:
                    result.certain, result.note = False, "estimate register being written"
        else:
            result.response, result.read_data = SLVERR, 0

    def write(self, op, result, edge):
        registers = self.registers
        offset = op.address & 0xFC
        mask = sum(0xFF << (8 * lane) for lane in range(4) if (op.strobe >> lane) & 1)

        def merge(old, width):
            return ((old & ~mask) | (op.data & mask)) & ((1 << width) - 1)

        result.response = OKAY
        if offset == CTRL:
            return Parameters(merge(registers.ctrl, 2), registers.fixed_freq, registers.preamble)
        if offset == FIXED_FREQ:
            return Parameters(registers.ctrl, merge(registers.fixed_freq, 20), registers.preamble)
        if PREAMBLE0 <= offset < PREAMBLE0 + 32:
            preamble = list(registers.preamble)
            slot = (offset - PREAMBLE0) // 4
            preamble[slot] = merge(preamble[slot], 32)
            return Parameters(registers.ctrl, registers.fixed_freq, tuple(preamble))
        if offset == CLEAR:
            if op.strobe & 1:
                self.clear_pulse[edge + 1] = self.clear_pulse.get(edge + 1, 0) | (op.data & 0xF)
            return registers
        if offset not in (STATUS, *COUNTER_ADDRESSES, LAST_FREQ, LAST_PHASE):
            result.response = SLVERR
        return registers

    # core edges

    def reset_core(self, c):
        self.defined = True
        self.state, self.last_open = IDLE_STATE, None
        if self.open_burst is not None:
            self.open_burst.fate, self.open_burst.decided = "lost", c
            self.open_burst = None
        for burst in self.bursts:
            if burst.killed is None:
                burst.killed = c
        self.pending_out.clear()
        self.counters = [0, 0, 0, 0]
        self.in_reset = 1
        self.estimate_value, self.estimate_certain = (0, 0), True
        self.clear_pulse.pop(c, None)

    def core_edge(self, c):
        self.in_reset = 0
        increments = [0, 0, 0, 0]
        self.input_stage(c - 1, self.registers or REGISTER_FILE_RESET, increments)

        for _ in self.pending_out.pop(c, []):
            increments[1] += 1

        # estimate registers
        if self.bursts and self.bursts[-1].start + ESTIMATE_DEADLINE == c:
            burst = self.bursts[-1]
            if burst.fate in ("open", "complete", "cut"):
                seed = burst.estimate()
                self.estimate_value = (seed.last_freq, seed.last_phase)
                self.estimate_certain = True

        # counters, clear first
        clear = self.clear_pulse.pop(c, 0)
        for index in range(4):
            if (clear >> index) & 1:
                self.counters[index] = 0
            self.counters[index] = (self.counters[index] + increments[index]) & COUNTER_MASK

    def input_stage(self, k, parameters, increments):
        word = self.stimulus.words[k]
        if self.state in (IDLE_STATE, DISCARD_STATE):
            if word.valid and word.start and parameters.enable:
                increments[0] += 1
                self.estimate_certain = False
                if (self.last_open is not None and k - self.last_open < SPACING) or word.end:
                    increments[2] += 1
                    self.refused.append((k, "single word" if word.end else "spacing"))
                    self.state = IDLE_STATE if word.end else DISCARD_STATE
                else:
                    self.open_burst = Burst(k, parameters, [word])
                    self.bursts.append(self.open_burst)
                    self.last_open = k
                    self.state = OPEN_STATE
            elif self.state == DISCARD_STATE and word.valid and word.end:
                self.state = IDLE_STATE
            return

        burst = self.open_burst
        if not word.valid or word.start:
            if k - burst.start < CUT_AGE:
                increments[2] += 1
                burst.fate = "dropped"
                self.estimate_certain = False
            else:
                increments[3] += 1
                burst.fate = "cut"
            self.state = DISCARD_STATE
        else:
            burst.words.append(word)
            if not word.end:
                return
            if len(burst.words) < MIN_WORDS:
                increments[2] += 1
                burst.fate = "dropped"
                self.estimate_certain = False
            else:
                burst.fate = "complete"
                self.pending_out.setdefault(k + LATENCY, []).append(burst)
            self.state = IDLE_STATE
        burst.decided = k + 1
        self.open_burst = None

    # demapper port

    def outputs(self):
        outputs = [Output(check=int(c >= self.first_reset)) for c in range(self.total)]
        for burst in self.bursts:
            if burst.fate == "open":
                self.hazards.append(f"burst from edge {burst.start} still open at the end")
                continue
            if burst.fate not in ("complete", "cut"):
                continue
            last = len(burst.words) - 1
            if burst.exit_edge(last) >= self.total and burst.killed is None:
                self.hazards.append(f"burst from edge {burst.start} leaves after the end")
            if burst.killed is not None and burst.killed <= burst.exit_edge(0):
                continue
            symbols_i, symbols_q = burst.symbols
            burst.recovery = recover(symbols_i, symbols_q, burst.estimate(), self.num_tiles)
            for index in range(len(burst.words)):
                edge = burst.exit_edge(index)
                if edge >= self.total or (burst.killed is not None and edge >= burst.killed):
                    break
                if outputs[edge].valid:
                    raise AssertionError(f"two bursts leave at edge {edge}")
                span = slice(index * LANES, (index + 1) * LANES)
                outputs[edge] = Output(
                    check=1, valid=1, start=int(index == 0), end=int(index == last),
                    abort=int(index == last and burst.fate == "cut"),
                    i=tuple(int(x) for x in burst.recovery.out_i[span]),
                    q=tuple(int(x) for x in burst.recovery.out_q[span]))
        return outputs

    # conditions the specification leaves open

    def check_timing(self):
        resets = [c for c in range(self.total) if self.file_reset[c]]
        for kind, indices in self.queues.items():
            previous = None
            for index in indices:
                op, result = self.ops[index], self.results[index]
                if op.edge - 2 < self.first_file_reset:
                    self.hazards.append(f"AXI {kind} at {op.edge} before the register file reset")
                if previous is not None and op.edge < previous + 4:
                    self.hazards.append(f"AXI {kind} at {op.edge} before the last response is done")
                if result.handshake is None:
                    self.hazards.append(f"AXI {kind} at {op.edge} never accepted")
                    continue
                h = previous = result.handshake
                if any(h <= e <= h + 4 for e in resets):
                    self.hazards.append(f"AXI {kind} at {h} meets a register file reset")
                if kind == "read" and (op.address & 0xFC) == STATUS:
                    if len({self.core_reset[x] for x in (h - 2, h - 1, h)}) > 1:
                        result.certain, result.note = False, "STATUS read at a reset boundary"


# channel

class Source:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def integer(self, count):
        return int(self.random.random() * count)

    def bits(self, count):
        return [self.integer(2) for _ in range(count)]

    def gauss(self):
        u1 = 1.0 - self.random.random()
        u2 = self.random.random()
        return math.sqrt(-2.0 * math.log(u1)) * math.cos(2.0 * math.pi * u2)

    def qam16(self, count):
        levels = (-96, -32, 32, 96)
        return [(levels[self.integer(4)], levels[self.integer(4)]) for _ in range(count)]


def preamble_symbols(preamble, amplitude=96):
    bits = pattern_bits(preamble)
    return [((1 - 2 * bits[2 * n]) * amplitude, (1 - 2 * bits[2 * n + 1]) * amplitude)
            for n in range(PREAMBLE_SYMBOLS)]


def channel(symbols, phase_degrees=0.0, freq=0.0, snr_db=None, source=None,
            payload_rotation_degrees=0.0):
    mean_power = 2 * (32 ** 2 + 96 ** 2) / 2
    sigma = 0.0 if snr_db is None else math.sqrt(mean_power / (2 * 10 ** (snr_db / 10)))
    received = []
    for n, (x, y) in enumerate(symbols):
        angle = math.radians(phase_degrees) + 2 * math.pi * freq * n
        if n >= PREAMBLE_SYMBOLS:
            angle += math.radians(payload_rotation_degrees)
        c, s = math.cos(angle), math.sin(angle)
        value_i = x * c - y * s
        value_q = x * s + y * c
        if sigma:
            value_i += sigma * source.gauss()
            value_q += sigma * source.gauss()
        received.append((max(-128, min(127, math.floor(value_i + 0.5))),
                         max(-128, min(127, math.floor(value_q + 0.5)))))
    return received


def words_of(received, start=True, end=True):
    words = []
    count = len(received) // LANES
    for w in range(count):
        chunk = received[w * LANES:(w + 1) * LANES]
        words.append(Word(1, int(start and w == 0), int(end and w == count - 1),
                          tuple(x for x, _ in chunk), tuple(y for _, y in chunk)))
    return words


def symbol_errors(output_words, transmitted, first=PREAMBLE_SYMBOLS):
    got = [(x, y) for word in output_words for x, y in zip(word.i, word.q)]
    if len(got) != len(transmitted):
        return max(len(got), len(transmitted))
    errors = 0
    for n in range(first, len(got)):
        want_i, want_q = transmitted[n][0] // 4, transmitted[n][1] // 4
        if (int(decision(got[n][0])), int(decision(got[n][1]))) != (want_i, want_q):
            errors += 1
    return errors
