"""Boracite-TRIG lane model"""

from collections import deque
from dataclasses import dataclass, field, replace

EDGE_SLOTS = 4
WORD_SAMPLES = 16
LOOP_LATENCY = 12
RUN_SATURATION_WORDS = 63

STATUS_EMPTY = 0
STATUS_EDGE = 1
STATUS_LOST = 2
STATUS_OVERFLOW = 3

KIND_FORCED = 0
KIND_EARLY = 1
KIND_LATE = 2
KIND_SHORT = 3
KIND_LONG = 4
KIND_OVERFLOW = 5

ENABLE_EARLY = 1 << 0
ENABLE_LATE = 1 << 1
ENABLE_SHORT = 1 << 2
ENABLE_LONG = 1 << 3
ENABLE_OVERFLOW = 1 << 4
ENABLE_ALL = 0x1F

# Register addresses
CTRL = 0
LEVELS = 1
NCO_FREQ = 2
NCO_PHASE = 3
LOOP_GAIN = 4
FREQ_RANGE = 5
PHASE_LIMIT = 6
WIDTH_LIMIT = 7
RUN_CTRL = 8
DESKEW = 9
SCRATCH0 = 10

# Record bits that depend on the NCO: error, early, late and run
NCO_FIELDS = (0xFF << 14) | (1 << 22) | (1 << 23) | (0x1F << 27)

MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Lane registers

@dataclass
class LaneConfig:
    enable: bool = True
    loop_enable: bool = True
    loop_hold: bool = False
    kinds: int = 0
    threshold: int = 128
    high: int = 144
    low: int = 112
    frequency: int = 1 << 30
    phase: int = 0
    kp: int = 7
    ki: int = 19
    freq_range: int = 1 << 20
    early_limit: int = 0
    late_limit: int = 0
    width_min: int = 0
    width_max: int = 0xFFFF
    deskew: int = 0
    ctrl_reserved: int = 0
    levels_reserved: int = 0
    gain_reserved: int = 0
    run_ctrl: int = 0
    deskew_reserved: int = 0
    scratch: tuple = (0, 0, 0, 0, 0, 0)

    def registers(self):
        ctrl = (int(self.enable) | int(self.loop_enable) << 1 | int(self.loop_hold) << 2
                | (self.kinds & 0x1F) << 4 | (self.ctrl_reserved & 0x7FFFFF) << 9)
        levels = (self.threshold | self.high << 8 | self.low << 16
                  | (self.levels_reserved & 0xFF) << 24)
        gain = (self.kp & 0x1F) | (self.ki & 0x1F) << 8 | (self.gain_reserved & 0x7FFFF) << 13
        deskew = (self.deskew & 0x7FF) | (self.deskew_reserved & 0x1FFFFF) << 11
        values = [ctrl, levels, self.frequency, self.phase, gain, self.freq_range,
                  self.early_limit | self.late_limit << 16,
                  self.width_min | self.width_max << 16,
                  self.run_ctrl, deskew, *self.scratch]
        return [v & MASK32 for v in values]

    @classmethod
    def from_registers(cls, values):
        ctrl, levels, gain, deskew = values[CTRL], values[LEVELS], values[LOOP_GAIN], values[DESKEW]
        return cls(
            enable=bool(ctrl & 1), loop_enable=bool(ctrl >> 1 & 1), loop_hold=bool(ctrl >> 2 & 1),
            kinds=ctrl >> 4 & 0x1F, ctrl_reserved=ctrl >> 9,
            threshold=levels & 0xFF, high=levels >> 8 & 0xFF, low=levels >> 16 & 0xFF,
            levels_reserved=levels >> 24,
            frequency=values[NCO_FREQ], phase=values[NCO_PHASE],
            kp=gain & 0x1F, ki=gain >> 8 & 0x1F, gain_reserved=gain >> 13,
            freq_range=values[FREQ_RANGE],
            early_limit=values[PHASE_LIMIT] & 0xFFFF, late_limit=values[PHASE_LIMIT] >> 16,
            width_min=values[WIDTH_LIMIT] & 0xFFFF, width_max=values[WIDTH_LIMIT] >> 16,
            run_ctrl=values[RUN_CTRL], deskew=signed(deskew, 11), deskew_reserved=deskew >> 11,
            scratch=tuple(values[SCRATCH0:SCRATCH0 + 6]))


# Edges and words

@dataclass
class Edge:
    position: int
    rising: bool
    status: int = STATUS_EDGE
    unmeasured: bool = False
    width: int = 0
    short: bool = False
    long: bool = False
    words_back: int = 0
    error: int = 0
    ui: int = 0
    early: bool = False
    late: bool = False
    run: int = 0

    def record(self, front_only=False):
        value = (self.position & 0x7FF) | int(self.rising) << 11 | self.status << 12
        value |= int(self.short) << 24 | int(self.long) << 25 | int(self.unmeasured) << 26
        if not front_only:
            value |= ((self.error >> 24) & 0xFF) << 14
            value |= int(self.early) << 22 | int(self.late) << 23 | self.run << 27
        return value


@dataclass
class Word:
    index: int
    slots: int = EDGE_SLOTS
    lost: bool = False
    edges: list = field(default_factory=list)
    overflow: bool = False
    dropped: int = 0
    carried: bool = False
    carry_lost: bool = False
    phase: int = 0
    frequency: int = 0
    error_sum: int = 0
    violation: tuple = None

    def history(self, front_only=False):
        if self.lost:
            return sum(STATUS_LOST << 12 << 32 * j for j in range(self.slots))
        return sum(edge.record(front_only) << 32 * j for j, edge in enumerate(self.edges))


# Threshold crossing and interpolation

def crossing_fraction(a, b, threshold, rising):
    if rising:
        m, d = 2 * (threshold - a) - 1, b - a
    else:
        m, d = 2 * (a - threshold) + 1, a - b
    return (32 * m) // d


def position(k, fraction):
    return max(64 * (k - 1) + fraction, -1024)


@dataclass
class Candidate:
    k: int
    fraction: int
    rising: bool


class FrontEnd:
    """Lane front end, which does not depend on the NCO"""

    def __init__(self, config, slots=EDGE_SLOTS):
        self.config = config
        self.slots = slots
        self.reset()

    def reset(self):
        self.level = 0
        self.last_sample = None
        self.crossing = {True: None, False: None}
        self.carry = None
        self.previous = None
        self.index = 0

    def step(self, samples, valid=True):
        word = Word(self.index, self.slots)
        self.index += 1
        if not (valid and self.config.enable):
            self.lose(word)
            return word

        # Collect the carried edge, then the word's own events
        candidates = [self.carry] if self.carry else []
        for i, sample in enumerate(samples):
            self.detect_crossing(word.index, i, samples, sample)
            event = self.hysteresis(sample)
            if event is not None:
                candidates.append(self.locate(word.index, i, event))
        self.last_sample = samples[-1]

        # Carry one surplus edge and drop two or more
        judged, left = candidates[:self.slots], candidates[self.slots:]
        self.carry = None
        if len(left) == 1:
            self.carry = replace(left[0], k=left[0].k - WORD_SAMPLES)
            word.carried = True
        elif len(left) > 1:
            word.overflow = True
            word.dropped = len(left)

        for candidate in judged:
            word.edges.append(self.measure(word, candidate))

        # Leave the next edge unmeasured after an overflow word
        if word.overflow:
            self.previous = None
        return word

    def lose(self, word):
        word.lost = True
        word.carry_lost = self.carry is not None
        self.carry = None
        self.last_sample = None
        self.crossing = {True: None, False: None}
        self.previous = None

    def detect_crossing(self, index, i, samples, sample):
        before = samples[i - 1] if i else self.last_sample
        if before is None:
            return
        threshold = self.config.threshold
        if before < threshold <= sample:
            self.crossing[True] = (index, i, before, sample)
        elif before >= threshold > sample:
            self.crossing[False] = (index, i, before, sample)

    def hysteresis(self, sample):
        if sample >= self.config.high:
            new = 1
        elif sample <= self.config.low:
            new = 0
        else:
            new = self.level
        if new == self.level:
            return None
        self.level = new
        return new == 1

    def locate(self, index, i, rising):
        found = self.crossing[rising]
        if found is None or found[0] < index - 1:
            return Candidate(-32, 0, rising)
        crossing_word, crossing_sample, a, b = found
        k = crossing_sample - WORD_SAMPLES * (index - crossing_word)
        return Candidate(k, crossing_fraction(a, b, self.config.threshold, rising), rising)

    def measure(self, word, candidate):
        edge = Edge(position(candidate.k, candidate.fraction), candidate.rising)
        edge.status = STATUS_OVERFLOW if word.overflow else STATUS_EDGE
        if self.previous is None:
            edge.unmeasured = True
        else:
            previous_position, previous_word = self.previous
            edge.words_back = word.index - previous_word
            width = edge.position - (previous_position - 1024 * edge.words_back)
            edge.width = min(max(width, 0), 0xFFFF)
            edge.short = edge.width < self.config.width_min
            edge.long = edge.width > self.config.width_max
        self.previous = (edge.position, word.index)
        return edge


# Phase detector, limits and lane violation

class BackEnd:
    """Phase error, run length, early and late flags and the word's violation"""

    def __init__(self, config):
        self.config = config
        self.previous_ui = 0

    def judge(self, word, phase, frequency):
        config = self.config
        word.phase, word.frequency = phase & MASK40, frequency & MASK32
        total = 0
        for edge in word.edges:
            offset = (edge.position * word.frequency) >> 6
            edge_phase = (word.phase + offset) & MASK40
            edge.error = signed(edge_phase, 32)
            edge.ui = ((edge_phase + (1 << 31)) & MASK40) >> 32
            e16 = edge.error >> 16
            total += e16
            edge.early = e16 < -config.early_limit
            edge.late = e16 > config.late_limit

            if edge.unmeasured:
                edge.run = 0
            elif edge.words_back >= RUN_SATURATION_WORDS:
                edge.run = 31
            else:
                edge.run = min((edge.ui - self.previous_ui) % 256, 31)
            self.previous_ui = edge.ui

        word.error_sum = total
        word.violation = self.violation(word)
        return word

    def violation(self, word):
        kinds, deskew = self.config.kinds, self.config.deskew
        for edge in word.edges:
            flags = [(KIND_EARLY, edge.early), (KIND_LATE, edge.late),
                     (KIND_SHORT, edge.short), (KIND_LONG, edge.long)]
            hits = [kind for kind, flag in flags if flag and kinds >> (kind - 1) & 1]
            if hits:
                return min(hits), edge.position + deskew
        if word.overflow and kinds & ENABLE_OVERFLOW:
            return KIND_OVERFLOW, 1023 + deskew
        return None


# Loop filter and NCO

def correction(error_sum, config):
    """Return (prop, integ) for a word whose e16 values add up to error_sum."""
    weight = signed(error_sum, 18) << 16
    return weight >> config.kp, weight >> config.ki


class Nco:
    def __init__(self, config, phase=None):
        self.config = config
        self.phase = (config.phase if phase is None else phase) & MASK40
        self.integral = 0
        self.frequency = config.frequency & MASK32
        self.pending = deque([(0, 0)] * (LOOP_LATENCY - 1))

    def advance(self, prop, integ):
        """Close the cycle of the current word, whose correction is (prop, integ)."""
        config = self.config
        self.pending.append((prop, integ))
        prop, integ = self.pending.popleft()
        step = 16 * self.frequency
        limit = min(config.freq_range, (1 << 31) - 1)
        if config.loop_hold:
            self.phase = config.phase & MASK32
            self.integral = 0
        elif config.loop_enable:
            self.phase = (self.phase + step - prop) & MASK40
            self.integral = min(max(self.integral - integ, -limit), limit)
        else:
            self.phase = (self.phase + step) & MASK40
        self.frequency = (config.frequency + self.integral) & MASK32


# Whole lane

class Lane:
    def __init__(self, config, slots=EDGE_SLOTS, phase=None):
        self.config = config
        self.slots = slots
        self.front = FrontEnd(config, slots)
        self.back = BackEnd(config)
        self.nco = Nco(config, phase)

    def step(self, samples, valid=True):
        word = self.front.step(samples, valid)
        self.back.judge(word, self.nco.phase, self.nco.frequency)
        self.nco.advance(*correction(word.error_sum, self.config))
        return word


def run_front(config, words, valids=None, slots=EDGE_SLOTS):
    front = FrontEnd(config, slots)
    valids = valids or [True] * len(words)
    return [front.step(samples, valid) for samples, valid in zip(words, valids)]


def run_open_loop(config, front_words, log):
    """Judge front-end words with (phase, frequency) pairs taken from outside, one per word."""
    back = BackEnd(config)
    return [back.judge(word, phase, frequency) for word, (phase, frequency) in zip(front_words, log)]


def run_closed_loop(config, words, valids=None, slots=EDGE_SLOTS, phase=None):
    lane = Lane(config, slots, phase)
    valids = valids or [True] * len(words)
    return [lane.step(samples, valid) for samples, valid in zip(words, valids)]


def unwrap_log(entries):
    """Rebuild 40-bit phases from NCO log entries (frequency, 32-bit phase fraction).

    The whole-UI count only matters modulo 256 through run lengths, so it starts at 0.
    """
    log = []
    whole = 0
    for j, (frequency, phase_fraction) in enumerate(entries):
        if j:
            previous_frequency, previous_fraction = entries[j - 1]
            advance = previous_fraction + 16 * previous_frequency - phase_fraction
            whole += (advance + (1 << 31)) >> 32
        log.append((((whole << 32) + phase_fraction) & MASK40, frequency))
    return log


# Top trigger

def trigger(index, violations, lane_mask=0xFF):
    """Merge the lanes' violations of one word index into (lanes, kind, time), or None."""
    lanes, best = 0, None
    for lane, violation in enumerate(violations):
        if violation is None or not lane_mask >> lane & 1:
            continue
        lanes |= 1 << lane
        if best is None or violation[1] < best[1]:
            best = violation
    if best is None:
        return None
    kind, pos = best
    return lanes, kind, (1024 * index + pos) & ((1 << 48) - 1)


def first_trigger(lane_words, lane_mask=0xFF, start=0):
    """First trigger over per-lane word lists, counting from word index start."""
    for index in range(start, min(len(words) for words in lane_words)):
        found = trigger(index, [words[index].violation for words in lane_words], lane_mask)
        if found:
            return index, found
    return None


# Command link

OP_WRITE, OP_READ, OP_ARM, OP_FORCE, OP_UNLOAD = range(5)
CHECK_PATTERN = 0b1011010
TARGET_ALL = 8
TARGET_TOP = 15


def header(opcode, target=0, address=0, memory=0):
    word = 1 << 31 | (opcode & 7) << 28 | (target & 15) << 24 | (address & 15) << 20
    word |= (memory & 1) << 19 | CHECK_PATTERN << 1
    return word | bin(word).count("1") & 1


def write_packet(target, address, value):
    return [header(OP_WRITE, target, address), value & 0xFFFF, value >> 16 & 0xFFFF]


def read_packet(target, address):
    return [header(OP_READ, target, address)]


def arm_packet():
    return [header(OP_ARM)]


def force_packet():
    return [header(OP_FORCE)]


def unload_packet(lane, memory=0):
    return [header(OP_UNLOAD, lane, memory=memory)]


def header_valid(word):
    opcode, target = word >> 28 & 7, word >> 24 & 15
    if not word >> 31 or word >> 1 & 0x7F != CHECK_PATTERN or bin(word).count("1") & 1:
        return False
    if word >> 8 & 0x7FF or opcode > OP_UNLOAD:
        return False
    allowed = {OP_WRITE: set(range(9)) | {15}, OP_READ: set(range(8)) | {15},
               OP_UNLOAD: set(range(8))}
    return target in allowed.get(opcode, set(range(16)))
