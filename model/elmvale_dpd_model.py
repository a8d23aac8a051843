# ============================================================
# elmvale_dpd_model.py  Bit-exact reference model of elmvale_dpd
# ============================================================

import math
from dataclasses import dataclass, field

TAPS = 4
BINS = 16
ENTRIES_PER_TAP = 16
CAPTURE_ROWS = 512
CAPTURE_SAMPLES = 4096
LANES = 8
STORE_SETS = 16
STORE_SET_WORDS = 32
PIPELINE_CYCLES = 8
START_TO_CHIP = 2
START_TO_DAC = START_TO_CHIP + PIPELINE_CYCLES
ONE = 0x400
ID_REVISION = 0x03
CLIP_DRAIN_CYCLES = 10
CLIP_COUNT_MASK = (1 << 24) - 1

TRIGGER_FRAME = 0
TRIGGER_SFD = 1
TRIGGER_DATA = 2
TRIGGER_STS = 3

# ------------------------------------------------------------
# Register addresses
# ------------------------------------------------------------

REG_ID = 0x0000
REG_PRE_LEN = 0x0010
REG_PRE_CODE_POS = 0x0011
REG_PRE_CODE_NEG = 0x0012
REG_SFD_CFG = 0x0013
REG_DATA_LEN = 0x0014
REG_SCRAMBLER_SEED = 0x0015
REG_STS_CFG = 0x0016
REG_TAP0 = 0x0020
REG_CAPTURE = 0x0030
REG_UPDATE_CFG = 0x0031
REG_UPDATE_SCALE = 0x0032
REG_COMMAND = 0x0033
REG_STATUS = 0x0034
REG_PASS_CYCLES = 0x0035
REG_CLIP_COUNT = 0x0036
REG_CAP_ADDR = 0x0038
REG_CAP_DATA = 0x0039
REG_STORE_ADDR = 0x003A
REG_STORE_DATA_LO = 0x003B
REG_STORE_DATA_HI = 0x003C
REG_W = 0x1000
REG_G = 0x2000

COMMAND_PASS = 1
COMMAND_COMMIT = 2
COMMAND_LOAD = 3
COMMAND_SAVE = 4

STATUS_FRAME_ACTIVE = 1 << 0
STATUS_CAPTURE_ARMED = 1 << 1
STATUS_CAPTURE_WRITING = 1 << 2
STATUS_CAPTURE_VALID = 1 << 3
STATUS_PASS_RUNNING = 1 << 4
STATUS_TRANSFER_RUNNING = 1 << 5
STATUS_COMMIT_WAITING = 1 << 6
STATUS_REFUSED = 1 << 8
STATUS_MODEM_UNDERRUN = 1 << 9
STATUS_STS_UNDERRUN = 1 << 10
STATUS_PASS_DONE = 1 << 11
STATUS_COUNT_READY = 1 << 12
STATUS_STICKY = 0x1F00

RESET_VALUES = {
    REG_PRE_LEN: 0x040,
    REG_PRE_CODE_POS: 0,
    REG_PRE_CODE_NEG: 0,
    REG_SFD_CFG: 0,
    REG_DATA_LEN: 0,
    REG_SCRAMBLER_SEED: 0x0001,
    REG_STS_CFG: 0,
    REG_UPDATE_CFG: 0,
    REG_UPDATE_SCALE: 0x00000400,
    REG_PASS_CYCLES: 0,
    REG_CAP_ADDR: 0,
    REG_STORE_ADDR: 0,
}
for tap_index in range(16):
    RESET_VALUES[REG_TAP0 + tap_index] = 0

FIELD_MASKS = {
    REG_PRE_LEN: 0xFFF,
    REG_PRE_CODE_POS: 0x7FFFFFFF,
    REG_PRE_CODE_NEG: 0x7FFFFFFF,
    REG_SFD_CFG: 0xFFFF,
    REG_DATA_LEN: 0xFFF,
    REG_SCRAMBLER_SEED: 0x7FFF,
    REG_STS_CFG: 0x1FF,
    REG_UPDATE_CFG: 0x000FFF0F,
    REG_UPDATE_SCALE: 0x0FFF0FFF,
    REG_CAP_ADDR: 0x1FFF,
    REG_STORE_ADDR: 0x1FF,
}
for tap_index in range(16):
    FIELD_MASKS[REG_TAP0 + tap_index] = 0x3FF


# ------------------------------------------------------------
# Number formats
# ------------------------------------------------------------

def sat12(value):
    return max(-2048, min(2047, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_entry(entry):
    return ((entry[1] & 0xFFF) << 12) | (entry[0] & 0xFFF)


def unpack_entry(word):
    return (signed(word, 12), signed(word >> 12, 12))


def id_value(taps=TAPS):
    return 0x44500000 | (taps << 8) | ID_REVISION


# ------------------------------------------------------------
# Frame configuration and chips
# ------------------------------------------------------------

@dataclass
class FrameConfig:
    pre_len: int = 0x040
    pre_code_pos: int = 0
    pre_code_neg: int = 0
    sfd_cfg: int = 0
    data_len: int = 0
    scrambler_seed: int = 0x0001
    sts_length: int = 0
    sts_after_data: bool = False

    @classmethod
    def from_registers(cls, registers):
        sts_cfg = registers[REG_STS_CFG]
        return cls(pre_len=registers[REG_PRE_LEN],
                   pre_code_pos=registers[REG_PRE_CODE_POS],
                   pre_code_neg=registers[REG_PRE_CODE_NEG],
                   sfd_cfg=registers[REG_SFD_CFG],
                   data_len=registers[REG_DATA_LEN],
                   scrambler_seed=registers[REG_SCRAMBLER_SEED],
                   sts_length=sts_cfg & 0xFF,
                   sts_after_data=bool(sts_cfg >> 8 & 1))

    def register_writes(self):
        return [(REG_PRE_LEN, self.pre_len),
                (REG_PRE_CODE_POS, self.pre_code_pos),
                (REG_PRE_CODE_NEG, self.pre_code_neg),
                (REG_SFD_CFG, self.sfd_cfg),
                (REG_DATA_LEN, self.data_len),
                (REG_SCRAMBLER_SEED, self.scrambler_seed),
                (REG_STS_CFG, self.sts_length | (int(self.sts_after_data) << 8))]

    def parts(self):
        """Ordered (name, first cycle, cycles) of the parts that are present."""
        lengths = [("preamble", 31 * self.pre_len), ("sfd", 31 * 8)]
        sts = ("sts", 128 * self.sts_length)
        data = ("data", 256 * self.data_len)
        lengths += [data, sts] if self.sts_after_data else [sts, data]
        parts = []
        cycle = 0
        for name, cycles in lengths:
            if cycles:
                parts.append((name, cycle, cycles))
                cycle += cycles
        return parts

    def cycles(self):
        return sum(part[2] for part in self.parts())

    def part_start(self, name):
        for part_name, start, _ in self.parts():
            if part_name == name:
                return start
        return None

    def modem_words(self):
        return self.data_len

    def sts_words(self):
        return 128 * self.sts_length


def preamble_code(pos, neg):
    code = []
    for i in range(31):
        if pos >> i & 1:
            code.append(1)
        elif neg >> i & 1:
            code.append(-1)
        else:
            code.append(0)
    return code


def sfd_value(sfd_cfg, symbol):
    return {0b01: 1, 0b11: -1}.get(sfd_cfg >> (2 * symbol) & 3, 0)


class Scrambler:
    def __init__(self, seed):
        self.state = seed & 0x7FFF

    def step(self):
        out = (self.state >> 14 ^ self.state >> 13) & 1
        self.state = ((self.state << 1) | out) & 0x7FFF
        return out


def data_symbol_chips(g0, g1, scrambler):
    outputs = [scrambler.step() for _ in range(18)]
    hop = 2 * outputs[1] + outputs[0]
    cycles = [[0, 0, 0, 0] for _ in range(32)]
    for q in range(16):
        chip = 1 if (g1 ^ outputs[q + 2]) == 0 else -1
        cycles[16 * g0 + 4 * hop + q // 4][q % 4] = chip
    return cycles


def frame_chips(config, modem_words, sts_words, cut_cycle=None):
    """Chip register content, four chips a cycle, for every cycle of the frame."""
    code = preamble_code(config.pre_code_pos, config.pre_code_neg)
    cycles = []
    for name, _, length in config.parts():
        if name == "preamble":
            for _ in range(config.pre_len):
                cycles += [[code[i], 0, 0, 0] for i in range(31)]
        elif name == "sfd":
            for symbol in range(8):
                value = sfd_value(config.sfd_cfg, symbol)
                cycles += [[value * code[i], 0, 0, 0] for i in range(31)]
        elif name == "sts":
            for word in sts_words[:length]:
                cycles.append([1 if (word >> i & 1) == 0 else -1 for i in range(4)])
        elif name == "data":
            scrambler = Scrambler(config.scrambler_seed)
            for word in modem_words[:config.data_len]:
                for j in range(8):
                    g0 = word >> (2 * j) & 1
                    g1 = word >> (2 * j + 1) & 1
                    cycles += data_symbol_chips(g0, g1, scrambler)
    assert len(cycles) == config.cycles()
    if cut_cycle is not None:
        for t in range(cut_cycle, len(cycles)):
            cycles[t] = [0, 0, 0, 0]
    return cycles


def frame_symbols(config):
    """(first cycle, cycles) of every symbol, for the latency measurement."""
    symbols = []
    for name, start, length in config.parts():
        size = {"preamble": 31, "sfd": 31, "data": 32, "sts": 128}[name]
        symbols += [(start + s, size) for s in range(0, length, size)]
    return symbols


# ------------------------------------------------------------
# Pulse shaper
# ------------------------------------------------------------

def shape(chip_cycles, taps):
    """Real Q1.11 samples, eight a cycle, from the chips and zeros before them."""
    taps = [signed(tap, 10) for tap in taps]
    chips = [chip for cycle in chip_cycles for chip in cycle]
    samples = []
    for k in range(len(chips)):
        for phase in range(2):
            total = 0
            for i in range(8):
                if k - i >= 0:
                    total += taps[2 * i + phase] * chips[k - i]
            samples.append(sat12(total))
    return samples


# ------------------------------------------------------------
# Bin and predistorter
# ------------------------------------------------------------

def bin_real(x):
    return min(15, (x * x) >> 18)


def bin_complex(sample):
    return min(15, (sample[0] * sample[0] + sample[1] * sample[1]) >> 18)


def identity_table(taps=TAPS):
    table = [(0, 0)] * (ENTRIES_PER_TAP * taps)
    for b in range(BINS):
        table[b] = (ONE, 0)
    return table


def lane_sums(samples, table, taps=TAPS):
    """Rounded I and Q sums of the lanes, before sat12."""
    out = []
    for n in range(len(samples)):
        acc_i = 0
        acc_q = 0
        for m in range(taps):
            x = samples[n - m] if n - m >= 0 else 0
            gain = table[16 * m + bin_real(x)]
            acc_i += x * gain[0]
            acc_q += x * gain[1]
        out.append(((acc_i + 512) >> 10, (acc_q + 512) >> 10))
    return out


def saturated(value):
    return sat12(value) != value


def predistort(samples, table, taps=TAPS):
    """Complex DAC samples z from the real shaper samples x."""
    return [(sat12(i), sat12(q)) for i, q in lane_sums(samples, table, taps)]


def clip_flags(sums):
    """One flag a sample, set when sat12 cut its I or Q sum."""
    return [saturated(i) or saturated(q) for i, q in sums]


def dac_words(samples):
    """(dac_i, dac_q) words of 96 bits, one a cycle."""
    words = []
    for t in range(len(samples) // LANES):
        word_i = 0
        word_q = 0
        for j in range(LANES):
            word_i |= (samples[8 * t + j][0] & 0xFFF) << (12 * j)
            word_q |= (samples[8 * t + j][1] & 0xFFF) << (12 * j)
        words.append((word_i, word_q))
    return words


def word_clips(flags):
    """Clipped samples of each DAC word, one count a cycle."""
    return [sum(flags[LANES * t:LANES * t + LANES]) for t in range(len(flags) // LANES)]


# ------------------------------------------------------------
# Clipped-sample counter
# ------------------------------------------------------------

class ClipCounter:
    """CLIP_COUNT, STATUS.count_ready and the frame-end timer, advanced
    one clk edge a call."""

    def __init__(self, busy=0):
        self.busy = busy
        self.clipped = 0
        self.busy_seen = 0
        self.tail = 0
        self.total = 0
        self.count = 0
        self.count_ready = 0

    def edge(self, busy, clipped, clear=False):
        """One edge. busy is modem_busy and clipped the clipped lanes of
        the DAC word, both as loaded at this edge. clear is a write of 1
        to STATUS.count_ready performed at this edge."""
        frame_end = self.busy_seen and not self.busy
        load = self.tail == CLIP_DRAIN_CYCLES
        if load:
            self.count = (self.total + self.clipped) & CLIP_COUNT_MASK
            self.total = 0
        else:
            self.total = (self.total + self.clipped) & CLIP_COUNT_MASK
        if frame_end:
            self.tail = 1
        elif self.tail:
            self.tail = 0 if load else self.tail + 1
        self.busy_seen = self.busy
        self.busy = busy
        self.clipped = clipped

        # A load and a clear at the same edge leave the flag set
        self.count_ready = int(load or (self.count_ready and not clear))


def clip_timeline(busy, clips, counter=None):
    """CLIP_COUNT after every edge, from modem_busy and the clipped
    lanes of the DAC word loaded at each edge."""
    counter = counter or ClipCounter()
    counts = []
    for edge in range(len(busy)):
        counter.edge(busy[edge], clips[edge])
        counts.append(counter.count)
    return counts


def ready_timeline(busy, clips, clears=(), counter=None):
    """STATUS.count_ready after every edge, with a write of 1 to it
    performed at each edge in clears."""
    counter = counter or ClipCounter()
    flags = []
    for edge in range(len(busy)):
        counter.edge(busy[edge], clips[edge], edge in clears)
        flags.append(counter.count_ready)
    return flags


def frame_timeline(starts, falls, clips, edges):
    """modem_busy and DAC clip counts by edge, for frames started at
    starts and ending at falls, with the DAC words from edge 10 on."""
    busy = [int(any(start < edge < fall for start, fall in zip(starts, falls)))
            for edge in range(edges)]
    words = [0] * START_TO_DAC + list(clips)
    words = (words + [0] * edges)[:edges]
    return busy, words


# ------------------------------------------------------------
# Power-amplifier model for the feedback
# ------------------------------------------------------------

@dataclass
class AmplifierModel:
    """Bin-indexed complex gain in Q2.10, one memory tap and a sample delay."""
    gains: list = field(default_factory=lambda: [(ONE, 0)] * BINS)
    memory: tuple = (0, 0)
    delay: int = 0

    @classmethod
    def compressive(cls, delay=0):
        gains = []
        for b in range(BINS):
            magnitude = 1.0 - 0.0006 * b * b
            phase = 0.008 * b
            gains.append((round(1024 * magnitude * math.cos(phase)),
                          round(1024 * magnitude * math.sin(phase))))
        return cls(gains=gains, memory=(41, -23), delay=delay)

    def respond(self, stream):
        """Feedback f[s] for the DAC sample stream, delayed by self.delay samples."""
        out = []
        for s in range(len(stream)):
            n = s - self.delay
            now = stream[n] if 0 <= n < len(stream) else (0, 0)
            before = stream[n - 1] if 0 <= n - 1 < len(stream) else (0, 0)
            gain = self.gains[bin_complex(now)]
            acc_i = now[0] * gain[0] - now[1] * gain[1]
            acc_q = now[0] * gain[1] + now[1] * gain[0]
            acc_i += before[0] * self.memory[0] - before[1] * self.memory[1]
            acc_q += before[0] * self.memory[1] + before[1] * self.memory[0]
            out.append((sat12((acc_i + 512) >> 10), sat12((acc_q + 512) >> 10)))
        return out


# ------------------------------------------------------------
# Update pass
# ------------------------------------------------------------

def complex_product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def update_pass(z, f, scale, delay, step, start_table, taps=TAPS):
    """Indirect-learning LMS pass; returns the new working table and statistics."""
    table = list(start_table)
    y = {}
    for j in range(-delay, 4096 - delay):
        p = complex_product(scale, f[j + delay])
        y[j] = (sat12(round_shift(p[0], 10)), sat12(round_shift(p[1], 10)))

    n0 = max(0, taps - 1 - delay)
    stats = {"samples": 0, "saturated_updates": 0, "repeated_entries": 0, "error_energy": 0}
    last_updated = set()
    for n in range(n0, 4096 - delay):
        acc_i = 0
        acc_q = 0
        for m in range(taps):
            u = y[n - m]
            w = table[16 * m + bin_complex(u)]
            product = complex_product(u, w)
            acc_i += product[0]
            acc_q += product[1]
        zh = (sat12(round_shift(acc_i, 10)), sat12(round_shift(acc_q, 10)))
        e = (sat12(z[n][0] - zh[0]), sat12(z[n][1] - zh[1]))
        stats["error_energy"] += e[0] * e[0] + e[1] * e[1]

        updated = set()
        for m in range(taps):
            u = y[n - m]
            address = 16 * m + bin_complex(u)
            g_i = e[0] * u[0] + e[1] * u[1]
            g_q = e[1] * u[0] - e[0] * u[1]
            inc_i = round_shift(g_i, 12 + step)
            inc_q = round_shift(g_q, 12 + step)
            old = table[address]
            raw = (old[0] + inc_i, old[1] + inc_q)
            new = (sat12(raw[0]), sat12(raw[1]))
            if new != raw:
                stats["saturated_updates"] += 1
            if (inc_i or inc_q) and address in last_updated:
                stats["repeated_entries"] += 1
            if inc_i or inc_q:
                updated.add(address)
            table[address] = new
        last_updated = updated
        stats["samples"] += 1
    return table, stats


def pass_samples(delay, taps=TAPS):
    return 4096 - delay - max(0, taps - 1 - delay)


def pass_cycles(delay, taps=TAPS, commit_wait=0):
    """STATUS.pass_running cycles: samples and warm-up steps, save, commit wait."""
    step = 2 * taps + 8
    return (pass_samples(delay, taps) + taps + 2) * step + 6 * taps + 1 + commit_wait


# ------------------------------------------------------------
# Coefficient store
# ------------------------------------------------------------

def pack_set(table, taps=TAPS):
    stream = 0
    for e in range(16 * taps):
        stream |= pack_entry(table[e]) << (24 * e)
    return [(stream >> (64 * w)) & ((1 << 64) - 1) for w in range(6 * taps)]


def unpack_set(words, taps=TAPS):
    stream = 0
    for w, word in enumerate(words[:6 * taps]):
        stream |= word << (64 * w)
    return [unpack_entry(stream >> (24 * e)) for e in range(16 * taps)]


# ------------------------------------------------------------
# Block state
# ------------------------------------------------------------

@dataclass
class FrameResult:
    config: FrameConfig
    chips: list
    samples: list
    dac: list
    obs: list
    table: list
    cut_cycle: object
    busy_fall: int
    error_rise: object
    capture: object
    clips: list = field(default_factory=list)
    clip_count: int = 0


class ElmvaleDpd:
    """Register, table, capture and store state, advanced by whole operations."""

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.store = {}
        self.reset()

    def reset(self):
        self.registers = dict(RESET_VALUES)
        self.active = identity_table(self.taps)
        self.working = identity_table(self.taps)
        self.capture_armed = None
        self.capture_valid = False
        self.capture_z = None
        self.capture_f = None
        # The drain after the reset loads CLIP_COUNT with 0 before a ring
        # access can be performed, so the first STATUS read has count_ready.
        self.status = STATUS_COUNT_READY

    # registers
    def write(self, address, data):
        if REG_W <= address < REG_W + 16 * self.taps:
            self.working[address - REG_W] = unpack_entry(data)
        elif address == REG_CAPTURE:
            self.capture_armed = (data & 3, data >> 16 & 0xFFFF)
            self.capture_valid = False
        elif address == REG_STATUS:
            self.status &= ~(data & STATUS_STICKY)
        elif address in FIELD_MASKS:
            self.registers[address] = data & FIELD_MASKS[address]

    def read_w(self, index):
        return pack_entry(self.working[index])

    def read_g(self, index):
        return pack_entry(self.active[index])

    def taps_register(self):
        return [self.registers[REG_TAP0 + i] for i in range(16)]

    # frames
    def frame(self, modem_words, sts_words, amplifier, cut_cycle=None, tail=4):
        config = FrameConfig.from_registers(self.registers)
        chips = frame_chips(config, modem_words, sts_words, cut_cycle)
        padded = chips + [[0, 0, 0, 0]] * tail
        samples = shape(padded, self.taps_register())
        sums = lane_sums(samples, self.active, self.taps)
        z = [(sat12(i), sat12(q)) for i, q in sums]
        clips = word_clips(clip_flags(sums))
        words = dac_words(z)
        obs = self._feedback(z, amplifier, len(words))

        capture = None
        if self.capture_armed is not None:
            trigger, offset = self.capture_armed
            name = ["frame", "sfd", "data", "sts"][trigger]
            start = 0 if name == "frame" else config.part_start(name)
            if start is not None:
                capture = self._capture(z, obs, start + offset)
                self.capture_armed = None

        if cut_cycle is None:
            busy_fall = START_TO_CHIP + config.cycles()
            error_rise = None
        else:
            busy_fall = START_TO_CHIP + cut_cycle + 1
            error_rise = START_TO_CHIP + cut_cycle

        load = busy_fall + CLIP_DRAIN_CYCLES + 1
        busy, clipped = frame_timeline([0], [busy_fall], clips, load + 1)
        clip_count = clip_timeline(busy, clipped)[load]
        self.status |= STATUS_COUNT_READY
        return FrameResult(config, chips, samples, words, obs, list(self.active),
                           cut_cycle, busy_fall, error_rise, capture, clips, clip_count)

    def frames_back_to_back(self, frames, gaps):
        """Frames each started gaps[i] edges after the busy fall of the
        one before, as one DAC stream from the first start edge. frames
        holds a configuration and the modem and STS words of each."""
        starts = []
        falls = []
        chips = []
        start = 0
        for index, (config, modem_words, sts_words) in enumerate(frames):
            if index:
                start = falls[-1] + gaps[index - 1]
                chips += [[0, 0, 0, 0]] * (start - len(chips))
            chips += frame_chips(config, modem_words, sts_words)
            starts.append(start)
            falls.append(start + START_TO_CHIP + config.cycles())
        chips += [[0, 0, 0, 0]] * 4
        samples = shape(chips, self.taps_register())
        sums = lane_sums(samples, self.active, self.taps)
        words = dac_words([(sat12(i), sat12(q)) for i, q in sums])
        clips = word_clips(clip_flags(sums))

        edges = falls[-1] + CLIP_DRAIN_CYCLES + 2
        busy, clipped = frame_timeline(starts, falls, clips, edges)
        counts = clip_timeline(busy, clipped)
        loads = [fall + CLIP_DRAIN_CYCLES + 1 for fall in falls]
        self.status |= STATUS_COUNT_READY
        return {"starts": starts, "falls": falls, "dac": words, "clips": clips,
                "counts": [counts[load] for load in loads]}

    def _feedback(self, z, amplifier, dac_cycles):
        """Observation words by edge after the start edge S, index i for edge S+i."""
        extra = amplifier.delay // LANES + 2
        stream = list(z) + [(0, 0)] * (LANES * extra)
        f = amplifier.respond(stream)
        edges = START_TO_DAC + dac_cycles + extra
        obs = []
        for i in range(edges):
            lanes = []
            for j in range(LANES):
                s = LANES * (i - START_TO_DAC) + j
                lanes.append(f[s] if 0 <= s < len(f) else (0, 0))
            obs.append(lanes)
        return obs

    def _capture(self, z, obs, first_cycle):
        rows_z = []
        rows_f = []
        for r in range(CAPTURE_ROWS):
            t = first_cycle + r
            for j in range(LANES):
                s = LANES * t + j
                rows_z.append(z[s] if 0 <= s < len(z) else (0, 0))
                i = START_TO_DAC + t
                rows_f.append(obs[i][j] if 0 <= i < len(obs) else (0, 0))
        self.capture_z = rows_z
        self.capture_f = rows_f
        self.capture_valid = True
        return first_cycle

    def capture_sample(self, bank, index):
        rows = self.capture_f if bank else self.capture_z
        return pack_entry(rows[index])

    # commands
    def run_pass(self):
        assert self.capture_valid
        cfg = self.registers[REG_UPDATE_CFG]
        step = cfg & 0xF
        delay = cfg >> 8 & 0xFF
        target = cfg >> 16 & 0xF
        raw = self.registers[REG_UPDATE_SCALE]
        scale = (signed(raw, 12), signed(raw >> 16, 12))
        self.working = list(self.active)
        self.working, stats = update_pass(self.capture_z, self.capture_f, scale,
                                          delay, step, self.working, self.taps)
        self.save(target)
        self.commit()
        return stats

    def save(self, target):
        for w, word in enumerate(pack_set(self.working, self.taps)):
            self.store[STORE_SET_WORDS * target + w] = word

    def load(self, source):
        words = [self.store[STORE_SET_WORDS * source + w] for w in range(6 * self.taps)]
        self.working = unpack_set(words, self.taps)

    def commit(self):
        self.active = list(self.working)

    def store_set(self, target):
        return [self.store[STORE_SET_WORDS * target + w] for w in range(6 * self.taps)]
