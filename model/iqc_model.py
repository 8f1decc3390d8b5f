"""Bit-exact reference model of the Kushiro-IQC branch partition and top.

A Branch takes the branch input one core cycle at a time, checks the burst framing and
turns every accepted burst into one compressed block: halfband decimation against the
carrier's history, block exponent, noise-feedback quantizer and packing. The model is
exact at block level, not at cycle level, so it gives the blocks a partition sends and
their order, but not the cycle on which each word appears. Top frames the queued blocks
of every branch into eCPRI messages and stream beats.
"""

from dataclasses import dataclass, field

import halfband

# Must match the RTL's default TAPS; regenerate the test cases after changing it.
TAPS = 31

BRANCHES = 8
CARRIERS = 16
BURST_SAMPLES = 32
BLOCK_SAMPLES = 16
BLOCK_BYTES = 37
BLOCK_WORDS = 5
WORD_BYTES = 8

FRACTION_BITS = 10
ERROR_LIMIT = 512
MANTISSA_MAX = 255
MANTISSA_MIN = -256
MANTISSA_BITS = 9

DROP_COUNT_LIMIT = 126
STATUS_LIMIT = 0xFFFF

ECPRI_REVISION_BYTE = 0x10
ECPRI_IQ_DATA = 0x00
ECPRI_PAYLOAD_SIZE = 41
SEQ_ID_LAST = 0x80
BEAT_BYTES = 16


# Sample words

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def split_sample(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def join_sample(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def saturate(value, low, high):
    return max(low, min(high, value))


# Halfband decimator

def filter_coefficients(taps=TAPS):
    return halfband.coefficients(taps)


def accumulate(coefficients, line, position):
    """Full-precision sum for the output whose newest input is line[position]."""
    total = 0
    for k, h in enumerate(coefficients):
        total += h * line[position - k]
    return total


def filter_output(total):
    return saturate((total + (1 << 14)) >> 15, -32768, 32767)


def decimate(coefficients, history, burst):
    """Decimate one rail of a burst; history holds the last TAPS-1 samples, oldest first."""
    line = list(history) + list(burst)
    base = len(history)
    outputs = []
    for m in range(len(burst) // 2):
        outputs.append(filter_output(accumulate(coefficients, line, base + 2 * m + 1)))
    return outputs, line[len(line) - len(history):]


# Block exponent

def magnitude(value):
    if value >= 0:
        return value
    return -value - 1


def block_exponent(values):
    largest = max(magnitude(v) for v in values)
    return max(0, largest.bit_length() - 8)


# Noise-feedback quantizer

def feedback_term(code, error):
    """c*e for a 4-bit coefficient code; magnitudes 0, 5, 6 and 7 are zero."""
    size = code & 7
    if size == 1:
        term = error >> 2
    elif size == 2:
        term = error >> 1
    elif size == 3:
        term = error
    elif size == 4:
        term = error << 1
    else:
        term = 0
    if code & 8:
        return -term
    return term


def quantize_sample(x, shift, c1, c2, e1, e2):
    """Return the mantissa and the new error for one rail of one sample."""
    v = (x << (FRACTION_BITS - shift)) + feedback_term(c1, e1) + feedback_term(c2, e2)
    q = (v + (1 << (FRACTION_BITS - 1))) >> FRACTION_BITS
    if q > MANTISSA_MAX:
        return MANTISSA_MAX, -ERROR_LIMIT
    if q < MANTISSA_MIN:
        return MANTISSA_MIN, ERROR_LIMIT
    return q, (q << FRACTION_BITS) - v


@dataclass
class QuantizerState:
    """Stored errors of one carrier, [e1, e2] for I and for Q, and its last exponent.

    The errors are cleared at the next block when fresh is set, as after reset or an enable.
    """
    errors: list = field(default_factory=lambda: [[0, 0], [0, 0]])
    exponent: int = 0
    fresh: bool = True

    def clear(self):
        self.errors = [[0, 0], [0, 0]]


def quantize_block(state, shift, profile, samples_i, samples_q):
    if state.fresh or shift != state.exponent:
        state.clear()
    state.exponent = shift
    state.fresh = False

    c1 = profile & 0xF
    c2 = (profile >> 4) & 0xF
    rails = []
    for rail, samples in enumerate((samples_i, samples_q)):
        e1, e2 = state.errors[rail]
        mantissas = []
        for x in samples:
            q, e = quantize_sample(x, shift, c1, c2, e1, e2)
            mantissas.append(q)
            e2 = e1
            e1 = e
        state.errors[rail] = [e1, e2]
        rails.append(mantissas)
    return rails[0], rails[1]


# Packing

def pack_block(shift, mantissas_i, mantissas_q, drop_count=0):
    """The 40 bytes of a queued block: exponent, 36 mantissa bytes, drop count, two zeros."""
    stream = 0
    for i, q in zip(mantissas_i, mantissas_q):
        stream = (stream << MANTISSA_BITS) | (i & 0x1FF)
        stream = (stream << MANTISSA_BITS) | (q & 0x1FF)
    payload = stream.to_bytes(BLOCK_BYTES - 1, "big")
    return bytes([shift]) + payload + bytes([drop_count, 0, 0])


def block_words(data):
    return [int.from_bytes(data[WORD_BYTES * w:WORD_BYTES * (w + 1)], "little") for w in range(BLOCK_WORDS)]


# eCPRI framing

def ecpri_header(branch, carrier, sequence):
    return bytes([
        ECPRI_REVISION_BYTE,
        ECPRI_IQ_DATA,
        ECPRI_PAYLOAD_SIZE >> 8,
        ECPRI_PAYLOAD_SIZE & 0xFF,
        branch,
        carrier,
        sequence,
        SEQ_ID_LAST,
    ])


@dataclass
class Beat:
    data: int
    keep: int
    last: bool


def stream_beats(message):
    """Split a message into 128-bit beats, byte i of a beat in bits 8i+7:8i; null bytes are zero."""
    beats = []
    for start in range(0, len(message), BEAT_BYTES):
        chunk = message[start:start + BEAT_BYTES]
        data = int.from_bytes(chunk.ljust(BEAT_BYTES, b"\0"), "little")
        keep = (1 << len(chunk)) - 1
        beats.append(Beat(data, keep, start + BEAT_BYTES >= len(message)))
    return beats


# Branch partition

@dataclass
class Block:
    branch: int
    carrier: int
    number: int
    first_cycle: int
    profile: int
    samples_i: list
    samples_q: list
    exponent: int
    mantissas_i: list
    mantissas_q: list
    dropped: bool = False
    drop_count: int = 0
    data: bytes = b""

    @property
    def words(self):
        return block_words(self.data)


@dataclass
class OpenBurst:
    carrier: int
    accepted: bool
    first_cycle: int
    profile: int
    history_epoch: int
    enable_epoch: int
    samples: list = field(default_factory=list)


class Branch:
    """One branch partition from reset on, fed one core cycle at a time."""

    def __init__(self, index=0, taps=TAPS, drop_decision=None):
        self.index = index
        self.coefficients = filter_coefficients(taps)
        self.history_length = taps - 1
        self.drop_decision = drop_decision

        self.enable = 0
        self.profiles = [0] * CARRIERS
        self.history = [[[0] * self.history_length, [0] * self.history_length] for _ in range(CARRIERS)]
        self.history_valid = [False] * CARRIERS
        self.history_epoch = [0] * CARRIERS
        self.enable_epoch = [0] * CARRIERS
        self.quantizer_epoch = [0] * CARRIERS
        self.quantizers = [QuantizerState() for _ in range(CARRIERS)]
        self.drop_counts = [0] * CARRIERS

        self.cycle = 0
        self.open = None
        self.blocks = []
        self.malformed_count = 0
        self.dropped_count = 0
        self.stray_count = 0
        self.disabled_count = 0

    # Configuration

    def configure(self, enable=None, profiles=None):
        """Apply a configuration transfer before the next cycle.

        A change takes effect from the next burst whose first sample comes after it. A burst
        already open keeps the history, errors and profile that it started with.
        """
        if profiles is not None:
            self.profiles = list(profiles)
        if enable is not None:
            rising = enable & ~self.enable
            for carrier in range(CARRIERS):
                if rising >> carrier & 1:
                    self.invalidate(carrier)
                    self.enable_epoch[carrier] += 1
            self.enable = enable

    def invalidate(self, carrier):
        self.history_valid[carrier] = False
        self.history_epoch[carrier] += 1

    # Input framing

    def step(self, valid, first, carrier, data):
        """One core cycle of bi_*; returns the block completed in this cycle, if any."""
        finished = None
        if self.open is not None:
            if not valid:
                self.malformed()
            elif first:
                self.malformed()
                self.start(carrier, data)
            elif carrier != self.open.carrier:
                self.malformed()
                self.stray_count += 1
            else:
                self.open.samples.append(data)
                if len(self.open.samples) == BURST_SAMPLES:
                    finished = self.complete()
        elif valid and first:
            self.start(carrier, data)
        elif valid:
            self.stray_count += 1
        self.cycle += 1
        return finished

    def finish(self):
        """End of input: bi_valid stays low from here on."""
        return self.step(0, 0, 0, 0)

    def start(self, carrier, data):
        accepted = bool(self.enable >> carrier & 1)
        if not accepted:
            self.disabled_count += 1
        elif not self.history_valid[carrier]:
            self.history[carrier] = [[0] * self.history_length, [0] * self.history_length]
        self.open = OpenBurst(carrier, accepted, self.cycle, self.profiles[carrier],
                              self.history_epoch[carrier], self.enable_epoch[carrier], [data])

    def malformed(self):
        burst = self.open
        self.open = None
        if burst.accepted:
            self.malformed_count = min(STATUS_LIMIT, self.malformed_count + 1)
            self.invalidate(burst.carrier)

    def complete(self):
        burst = self.open
        self.open = None
        if not burst.accepted:
            return None
        return self.compress(burst)

    # Decimation, exponent, quantizer and packer

    def compress(self, burst):
        carrier = burst.carrier
        rails = [split_sample(word) for word in burst.samples]
        samples_i, history_i = decimate(self.coefficients, self.history[carrier][0], [r[0] for r in rails])
        samples_q, history_q = decimate(self.coefficients, self.history[carrier][1], [r[1] for r in rails])
        self.history[carrier] = [history_i, history_q]
        self.history_valid[carrier] = burst.history_epoch == self.history_epoch[carrier]

        shift = block_exponent(samples_i + samples_q)
        if burst.enable_epoch != self.quantizer_epoch[carrier]:
            self.quantizers[carrier].fresh = True
            self.quantizer_epoch[carrier] = burst.enable_epoch
        mantissas_i, mantissas_q = quantize_block(self.quantizers[carrier], shift, burst.profile, samples_i, samples_q)
        block = Block(self.index, carrier, len(self.blocks), burst.first_cycle, burst.profile,
                      samples_i, samples_q, shift, mantissas_i, mantissas_q)

        block.dropped = bool(self.drop_decision(block)) if self.drop_decision else False
        if block.dropped:
            self.drop_counts[carrier] = min(DROP_COUNT_LIMIT, self.drop_counts[carrier] + 1)
            self.dropped_count = min(STATUS_LIMIT, self.dropped_count + 1)
        else:
            block.drop_count = self.drop_counts[carrier]
            block.data = pack_block(shift, mantissas_i, mantissas_q, block.drop_count)
            self.drop_counts[carrier] = 0
        self.blocks.append(block)
        return block

    def queued(self):
        return [block for block in self.blocks if not block.dropped]


# Top

@dataclass
class Message:
    branch: int
    carrier: int
    sequence: int
    data: bytes

    @property
    def beats(self):
        return stream_beats(self.data)


class Top:
    """Sequence counters and eCPRI framing; the order between branches is free."""

    def __init__(self):
        self.next_sequence = [[0] * CARRIERS for _ in range(BRANCHES)]

    def frame(self, branch, carrier, data):
        drop_count = data[BLOCK_BYTES]
        sequence = (self.next_sequence[branch][carrier] + drop_count) & 0xFF
        self.next_sequence[branch][carrier] = (sequence + 1) & 0xFF
        return Message(branch, carrier, sequence, ecpri_header(branch, carrier, sequence) + data[:BLOCK_BYTES])

    def frame_branch(self, branch, blocks):
        return [self.frame(branch, block.carrier, block.data) for block in blocks if not block.dropped]
