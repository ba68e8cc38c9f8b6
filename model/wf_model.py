from dataclasses import dataclass, field

GATES = 128
BEAMS = 4
MAX_ENS = 16
MIN_ENS = 8
BASIS_ENTRIES = 64
BEATS_PER_GATE = 3
BEATS_PER_LINE = GATES * BEAMS * BEATS_PER_GATE

ERROR_MARKER = 1
ERROR_BEAM_ORDER = 2

# REGISTER MAP
ADDR_CTRL = 0x000
ADDR_STATUS = 0x004
ADDR_ERROR = 0x008
ADDR_ENS_LEN = 0x010
ADDR_MAX_ORDER = 0x014
ADDR_RATIO = 0x018
ADDR_AMP_THRESHOLD = 0x01C
ADDR_POWER_THRESHOLD = 0x020
ADDR_OUT_SHIFT = 0x024
ADDR_BASIS = 0x100


# FIXED-POINT HELPERS

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_signed16(word):
    return wrap(word, 16)


def to_unsigned32(value):
    return value & 0xFFFFFFFF


# CONFIGURATION

@dataclass
class Config:
    ens_len: int = 16
    max_order: int = 3
    ratio: int = 0
    amp_threshold: int = 0
    power_threshold: int = 0
    out_shift: int = 0
    basis: list = field(default_factory=lambda: [0] * BASIS_ENTRIES)

    def coefficient(self, order, pulse):
        return self.basis[16 * order + pulse]

    def register_writes(self):
        writes = [
            (ADDR_ENS_LEN, self.ens_len),
            (ADDR_MAX_ORDER, self.max_order),
            (ADDR_RATIO, self.ratio),
            (ADDR_AMP_THRESHOLD, self.amp_threshold),
            (ADDR_POWER_THRESHOLD, self.power_threshold),
            (ADDR_OUT_SHIFT, self.out_shift),
        ]
        for index, value in enumerate(self.basis):
            writes.append((ADDR_BASIS + 4 * index, value & 0xFFFF))
        return writes


RESET_CONFIG = Config()


# PER-GATE ARITHMETIC

@dataclass
class GateResult:
    blood: int
    order_count: int
    energy: int
    r0: int
    r1_re: int
    r1_im: int
    beats: tuple


def process_gate(samples, config):
    """samples: list of (i, q) pairs, one per pulse, at least ens_len long."""
    length = config.ens_len
    x_i = [samples[n][0] for n in range(length)]
    x_q = [samples[n][1] for n in range(length)]

    # Projection
    projections = []
    for order in range(4):
        sum_i = 0
        sum_q = 0
        for n in range(length):
            coefficient = config.coefficient(order, n)
            sum_i += x_i[n] * coefficient
            sum_q += x_q[n] * coefficient
        p_i = saturate((sum_i + (1 << 14)) >> 15, 18)
        p_q = saturate((sum_q + (1 << 14)) >> 15, 18)
        projections.append((p_i, p_q))

    # Order selection
    energy = sum(x_i[n] * x_i[n] + x_q[n] * x_q[n] for n in range(length))
    order_count = 0
    for order in range(config.max_order + 1):
        p_i, p_q = projections[order]
        order_energy = p_i * p_i + p_q * p_q
        if order_energy * 65536 < config.ratio * energy:
            break
        order_count += 1

    # Reconstruction
    s_i = []
    s_q = []
    for n in range(length):
        r_i = x_i[n]
        r_q = x_q[n]
        for order in range(order_count):
            p_i, p_q = projections[order]
            coefficient = config.coefficient(order, n)
            r_i -= (p_i * coefficient + (1 << 14)) >> 15
            r_q -= (p_q * coefficient + (1 << 14)) >> 15
        s_i.append(saturate(wrap(r_i, 20), 16))
        s_q.append(saturate(wrap(r_q, 20), 16))

    # Autocorrelation
    r0 = sum(s_i[n] * s_i[n] + s_q[n] * s_q[n] for n in range(length))
    r1_re = 0
    r1_im = 0
    for n in range(length - 1):
        r1_re += s_i[n + 1] * s_i[n] + s_q[n + 1] * s_q[n]
        r1_im += s_q[n + 1] * s_i[n] - s_i[n + 1] * s_q[n]

    # Flag and output scaling
    blood = (energy >> 4) < config.amp_threshold or (r0 >> 4) < config.power_threshold
    if blood:
        r0_out = 0
        r1_re_out = 0
        r1_im_out = 0
    else:
        r0_out = min(r0 >> config.out_shift, (1 << 28) - 1)
        r1_re_out = saturate(r1_re >> config.out_shift, 32)
        r1_im_out = saturate(r1_im >> config.out_shift, 32)

    beat0 = (int(blood) << 31) | (order_count << 28) | r0_out
    beats = (beat0, to_unsigned32(r1_re_out), to_unsigned32(r1_im_out))
    return GateResult(int(blood), order_count, energy, r0, r1_re, r1_im, beats)


def process_line(line, config):
    """line[beam][gate] is the list of (i, q) samples of one gate.

    Returns the result beats in link order: gate by gate, beams 0 to 3,
    three beats each, and the per-gate results for statistics.
    """
    beats = []
    results = []
    for gate in range(GATES):
        for beam in range(BEAMS):
            result = process_gate(line[beam][gate], config)
            beats.extend(result.beats)
            results.append(result)
    return beats, results


# INPUT LINK

@dataclass
class Sample:
    beam: int
    first_gate: int
    first_pulse: int
    i: int
    q: int

    def is_line_start(self):
        return self.first_pulse == 1 and self.first_gate == 1 and self.beam == 0

    def word(self):
        """36-bit stimulus word {first_pulse, first_gate, beam[1:0], I[15:0], Q[15:0]}."""
        return ((self.first_pulse << 35) | (self.first_gate << 34) | (self.beam << 32)
                | ((self.i & 0xFFFF) << 16) | (self.q & 0xFFFF))


class LineAcceptor:
    """Line acceptance of the input link, one accepted sample at a time."""

    def __init__(self, config):
        self.config = config
        self.errors = 0
        self.in_line = False
        self.committed = []
        self.dropped = []

    def set_config(self, config):
        if self.in_line:
            raise ValueError("configuration changed inside a line")
        self.config = config

    def _start(self, sample, position):
        self.in_line = True
        self.start_position = position
        self.pulse = 0
        self.gate = 0
        self.beam = 0
        self.line = [[[] for _ in range(GATES)] for _ in range(BEAMS)]
        self._store(sample)

    def _store(self, sample):
        self.line[sample.beam][self.gate].append((sample.i, sample.q))
        self.beam += 1
        if self.beam == BEAMS:
            self.beam = 0
            self.gate += 1
            if self.gate == GATES:
                self.gate = 0
                self.pulse += 1
                if self.pulse == self.config.ens_len:
                    self.committed.append((self.line, self.config))
                    self.in_line = False

    def abort(self, reason):
        """ENABLE cleared, fabric reset or core reset: the line in progress is dropped."""
        if self.in_line:
            self.dropped.append((self.start_position, reason))
        self.in_line = False

    def accept(self, sample, position):
        if not self.in_line:
            if sample.is_line_start():
                self._start(sample, position)
            return
        error = 0
        if sample.beam != self.beam:
            error |= ERROR_BEAM_ORDER
        if sample.first_gate != int(self.gate == 0) or sample.first_pulse != int(self.pulse == 0):
            error |= ERROR_MARKER
        if error:
            self.errors |= error
            self.dropped.append((self.start_position, "marker" if error & ERROR_MARKER else "beam order"))
            self.in_line = False
            if sample.is_line_start():
                self._start(sample, position)
            return
        self._store(sample)


def line_samples(data, ens_len):
    """Sample sequence of one well-formed line. data[beam][gate][pulse] = (i, q)."""
    samples = []
    for pulse in range(ens_len):
        for gate in range(GATES):
            for beam in range(BEAMS):
                i, q = data[beam][gate][pulse]
                samples.append(Sample(beam, int(gate == 0), int(pulse == 0), i, q))
    return samples
