# =============================================================================
# dfb_model.py : bit-exact reference model of the DFB
# =============================================================================

import math
from dataclasses import dataclass, field

BEAMS = 6
SUM_LIMIT = (1 << 31) - 1
CELL_MIN = -(1 << 31)
CELL_MAX = (1 << 31) - 1
TABLE_WORDS = 256
COEF_WORDS = 256
NOISE_SCALE_RESET = 0x0100
LATENCY_BOUND = 96

STATUS_GAP = 1 << 0
STATUS_BEAM = 1 << 1
STATUS_DISABLED = 1 << 2
STATUS_PARTIAL = 1 << 3
STATUS_OVERRUN = 1 << 4
STATUS_SATURATED = 1 << 5
STATUS_BUSY = 1 << 8
STATUS_STICKY = 0x3F

ADDRESS_CTRL = 0x000
ADDRESS_STATUS = 0x004
ADDRESS_NOISE_SCALE = 0x010


# -----------------------------------------------------------------------------
# Word packing
# -----------------------------------------------------------------------------

def wrap(value, width):
    """Two's complement value of the low `width` bits."""
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def round_half_up(value):
    return math.floor(value + 0.5)


def log2_exact(n):
    bits = n.bit_length() - 1
    if n < 2 or 1 << bits != n:
        raise ValueError(f"channel count {n} is not a power of two")
    return bits


def bit_reverse(index, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def fft_order(n):
    """Channel carried by each FFT output slot, in output order."""
    bits = log2_exact(n)
    return [bit_reverse(j, bits) for j in range(n)]


def bank_words(n):
    """Words of one accumulator bank, addressed {beam[2:0], bin[LOG2N-1:0]}."""
    return 8 * n


def bank_address(beam, channel, n):
    if not 0 <= beam < 8 or not 0 <= channel < n:
        raise ValueError(f"beam {beam} channel {channel} out of range for N = {n}")
    return beam << log2_exact(n) | channel


# -----------------------------------------------------------------------------
# NCO and mixer
# -----------------------------------------------------------------------------

QUARTER_SINE = [round_half_up(32767 * math.sin(2 * math.pi * i / 256)) for i in range(65)]


def nco(phase):
    """Cosine and sine words for a 24-bit phase."""
    angle = (phase >> 16) & 0xFF
    quadrant = angle >> 6
    index = angle & 0x3F
    if quadrant == 0:
        return QUARTER_SINE[64 - index], QUARTER_SINE[index]
    if quadrant == 1:
        return -QUARTER_SINE[index], QUARTER_SINE[64 - index]
    if quadrant == 2:
        return -QUARTER_SINE[64 - index], -QUARTER_SINE[index]
    return QUARTER_SINE[index], -QUARTER_SINE[64 - index]


def mix(samples, frequency):
    """Mixer output (16-bit I, Q) for one pulse of 12-bit (I, Q) samples."""
    frequency &= 0xFFFFFF
    mixed = []
    for n, (xi, xq) in enumerate(samples):
        cos, sin = nco((n * frequency) & 0xFFFFFF)
        yi = (xi * cos + xq * sin + 2048) >> 12
        yq = (xq * cos - xi * sin + 2048) >> 12
        mixed.append((wrap(yi, 16), wrap(yq, 16)))
    return mixed


# -----------------------------------------------------------------------------
# Polyphase filter
# -----------------------------------------------------------------------------

def coefficient_taps(coef, n, coef_set):
    """Taps c[k][p] of one set, k = 0 newest frame, from COEF words."""
    taps = [[0] * n for _ in range(4)]
    for pair in range(2):
        for p in range(n):
            word = coef[coef_set * 2 * n + pair * n + p]
            taps[2 * pair][p] = wrap(word, 16)
            taps[2 * pair + 1][p] = wrap(word >> 16, 16)
    return taps


def pack_prototype(prototype, n):
    """COEF words (2N) for one set holding the 4N-tap prototype h.

    Tap k of branch p is h[(3 - k)N + p], so the oldest frame meets the
    start of the prototype.
    """
    if len(prototype) != 4 * n:
        raise ValueError("prototype must have 4N taps")
    words = []
    for pair in range(2):
        for p in range(n):
            low = prototype[(3 - 2 * pair) * n + p] & 0xFFFF
            high = prototype[(2 - 2 * pair) * n + p] & 0xFFFF
            words.append(high << 16 | low)
    return words


def polyphase(frames, taps):
    """Filter output per frame; taps before the pulse's first frame are zero."""
    n = len(taps[0])
    filtered = []
    for f in range(len(frames)):
        row = []
        for p in range(n):
            sum_i = 0
            sum_q = 0
            for k in range(min(3, f) + 1):
                xi, xq = frames[f - k][p]
                sum_i += taps[k][p] * xi
                sum_q += taps[k][p] * xq
            row.append((clamp((sum_i + (1 << 14)) >> 15, -32768, 32767),
                        clamp((sum_q + (1 << 14)) >> 15, -32768, 32767)))
        filtered.append(row)
    return filtered


# -----------------------------------------------------------------------------
# FFT
# -----------------------------------------------------------------------------

_twiddle_cache = {}


def twiddles(n):
    """Rotation words (C, S) for exponents 0 .. N/2 - 1."""
    if n not in _twiddle_cache:
        _twiddle_cache[n] = [(round_half_up(32767 * math.cos(2 * math.pi * e / n)),
                              round_half_up(32767 * math.sin(2 * math.pi * e / n)))
                             for e in range(n // 2)]
    return _twiddle_cache[n]


def rotate(re, im, cos, sin):
    return (wrap((re * cos + im * sin + (1 << 14)) >> 15, 18),
            wrap((im * cos - re * sin + (1 << 14)) >> 15, 18))


def fft(values):
    """Scaled radix-2 DIF FFT; slot j of the result holds channel bitrev(j)."""
    n = len(values)
    stages = log2_exact(n)
    table = twiddles(n)
    v = [(wrap(re, 18), wrap(im, 18)) for re, im in values]
    for s in range(stages):
        span = n >> s
        half = span // 2
        for base in range(0, n, span):
            for j in range(half):
                a_re, a_im = v[base + j]
                c_re, c_im = v[base + j + half]
                top = ((a_re + c_re) >> 1, (a_im + c_im) >> 1)
                diff = ((a_re - c_re) >> 1, (a_im - c_im) >> 1)
                v[base + j] = top
                if j == 0:
                    v[base + j + half] = diff
                else:
                    cos, sin = table[j << s]
                    v[base + j + half] = rotate(diff[0], diff[1], cos, sin)
    return v


# -----------------------------------------------------------------------------
# Detector and readout arithmetic
# -----------------------------------------------------------------------------

def power(re, im, shift):
    """Detector output before its clamp."""
    return (re * re + im * im) >> shift


def detect(re, im, shift):
    return min(power(re, im, shift), SUM_LIMIT)


def accumulate(old, value):
    return min(old + value, SUM_LIMIT)


def difference(signal, noise, scale):
    """Cell word before sat32."""
    return signal - ((scale * noise) >> 8)


def cell_word(signal, noise, scale):
    return clamp(difference(signal, noise, scale), CELL_MIN, CELL_MAX)


# -----------------------------------------------------------------------------
# Prototype filters
# -----------------------------------------------------------------------------

def windowed_sinc(n, window="blackman", gain=1.0, width=1.0):
    """Symmetric 4N-tap low-pass prototype in Q1.15, cutoff width/(2N)."""
    length = 4 * n
    centre = (length - 1) / 2
    taps = []
    for t in range(length):
        x = (t - centre) * width / n
        sinc = 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)
        phase = 2 * math.pi * t / (length - 1)
        if window == "blackman":
            weight = 0.42 - 0.5 * math.cos(phase) + 0.08 * math.cos(2 * phase)
        elif window == "hann":
            weight = 0.5 - 0.5 * math.cos(phase)
        else:
            raise ValueError(f"unknown window {window}")
        taps.append(clamp(round_half_up(gain * width * 32767 * sinc * weight), -32768, 32767))
    return taps


# -----------------------------------------------------------------------------
# Model interface
# -----------------------------------------------------------------------------

@dataclass
class Sample:
    """West port in one cycle; cycles not listed are idle."""
    cycle: int
    valid: int = 1
    i: int = 0
    q: int = 0
    beam: int = 0
    orbit: int = 0
    rxonly: int = 0
    intend: int = 0


@dataclass
class Config:
    """Register and memory contents before the first sample."""
    table: list
    coef: list
    ctrl: int = 0
    noise_scale: list = field(default_factory=lambda: [NOISE_SCALE_RESET] * BEAMS)


@dataclass
class Timing:
    """Timing facts of the block, in core cycles at the ports.

    Cycle t of the timeline is the cycle in which that sample is at the west
    pins, and the readout is placed by the same count at the east pins. The
    data of every cell word is independent of these numbers. The RTL must
    match the following facts wherever a test sits at their boundary:

    * A pulse is accepted only when at least 2N idle cycles precede its
      first sample (2N - 1 is a gap error). Before the first pulse, the
      cycles from cycle 0 count as idle.
    * A flag is taken in cycle h, the first cycle after the flagged
      pulse's last sample. CTRL is taken at a pulse's first sample and
      NOISE_SCALE at h.
    * C > 0 (cut-through beam first) when the newest complete spectrum of the
      finished pair has its frame's last sample at cycle t and
      t + adder_delay > h.
    * A flag taken at h is an overrun when an earlier readout is busy at h,
      busy meaning from its honour cycle to its last word.
    * A clamp sets STATUS.saturated in its own cycle, and a STATUS write of
      bit 5 at cycle w clears it unless a clamp falls at cycle w or later.
      The detector and accumulator clamps of bin j of a spectrum are placed
      at t + adder_delay + j, and the readout clamp of a word at the cycle
      in which that word is at the east pins.

    The first word at the east pins is modelled at t + adder_delay +
    adder_to_east with C > 0, and otherwise at max(h, t + adder_delay + N - 1
    + write_delay) + read_to_east (h alone when the pair has no spectrum).
    The defaults come from the maximum unit latencies (input 1, mixer 6,
    filter 6, FFT 24, detector 3, accumulator 3, readout 6) and two cycles
    for the SRAM read and its capture. They are estimates, not the RTL's.

    Decisions that an RTL within those latencies could take the other way
    are reported in Result.sensitive: a C decision that flips when
    adder_delay moves by `uncertainty` and changes the beam order, an
    overrun decision for a flag taken later than 6N cycles after the
    previous honour but not later than the last word that the 96-cycle
    bound allows, and a STATUS.saturated clear that flips when every clamp
    moves by `uncertainty`.
    """
    adder_delay: int = 40
    adder_to_east: int = 9
    write_delay: int = 3
    read_to_east: int = 8
    uncertainty: int = 16


@dataclass
class Saturation:
    """A clamp that sets STATUS.saturated."""
    cycle: int
    unit: str
    beam: int
    bin: int
    value: int


@dataclass
class Cell:
    data: int
    beam: int
    bin: int

    def word(self):
        return self.data & 0xFFFFFFFF


@dataclass
class Spectrum:
    cycle: int
    beam: int
    rxonly: int
    pair: int
    powers: list


@dataclass
class Pulse:
    start: int
    end: int
    beam: int
    orbit: int
    rxonly: int
    flagged: bool
    accepted: bool = False
    errors: int = 0
    ctrl: int = 0
    pair: int = 0
    spectra: list = field(default_factory=list)
    trace: dict = field(default_factory=dict)

    @property
    def length(self):
        return self.end - self.start + 1


@dataclass
class Readout:
    flag_cycle: int
    honour_cycle: int
    pair: int
    cut_through_beam: object
    first_word_cycle: int
    noise_scale: list
    cells: list = field(default_factory=list)

    @property
    def last_word_cycle(self):
        return self.first_word_cycle + len(self.cells) - 1


@dataclass
class Result:
    n: int
    pulses: list
    readouts: list
    status: int
    integrations: int
    overruns: list
    sensitive: list
    saturations: list = field(default_factory=list)

    def cells(self):
        return [cell for readout in self.readouts for cell in readout.cells]

    def end_cycle(self):
        """Last modelled east word, or the last sample when there is none."""
        last = max((pulse.end for pulse in self.pulses), default=0)
        return max([last] + [readout.last_word_cycle for readout in self.readouts])


# -----------------------------------------------------------------------------
# Pulse framing
# -----------------------------------------------------------------------------

def split_pulses(samples):
    """Group valid samples into pulses of consecutive cycles."""
    pulses = []
    previous = None
    for sample in samples:
        if previous is not None and sample.cycle <= previous:
            raise ValueError(f"timeline cycle {sample.cycle} does not increase")
        previous = sample.cycle
        if not sample.valid:
            continue
        if not -2048 <= sample.i < 2048 or not -2048 <= sample.q < 2048:
            raise ValueError(f"sample at cycle {sample.cycle} exceeds 12 bits")
        if not 0 <= sample.beam < 8 or not 0 <= sample.orbit < 32:
            raise ValueError(f"tag at cycle {sample.cycle} out of range")
        if pulses and pulses[-1][-1].cycle == sample.cycle - 1:
            pulses[-1].append(sample)
        else:
            pulses.append([sample])
    return pulses


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------

class DfbModel:
    """Pulse-level model of the block from reset.

    The gap counter, first-touch flags, active pair, STATUS and INTEGRATIONS
    start at their reset values. Cycle 0 of the timeline is the first cycle
    after reset in which samples are taken; the cycles before the first
    pulse count as idle. `bank_fill` is what the accumulator SRAMs hold
    before they are written, which no cell word may show.
    """

    def __init__(self, n, config, timing=None, bank_fill=0, trace=False):
        if n not in (32, 64):
            raise ValueError("N must be 32 or 64")
        if len(config.table) != TABLE_WORDS or len(config.coef) != COEF_WORDS:
            raise ValueError("TABLE and COEF hold 256 words each")
        if len(config.noise_scale) != BEAMS:
            raise ValueError("six NOISE_SCALE values are needed")
        self.n = n
        self.order = fft_order(n)
        self.table = list(config.table)
        self.coef = list(config.coef)
        self.ctrl = config.ctrl & 0xF3
        self.noise_scale = [value & 0xFFFF for value in config.noise_scale]
        self.timing = timing or Timing()
        self.trace = trace

        # accumulator state
        self.banks = [[[bank_fill] * bank_words(n) for _ in range(2)] for _ in range(2)]
        self.touched = [[[False] * BEAMS for _ in range(2)] for _ in range(2)]
        self.newest = [None, None]
        self.active_pair = 0

        # sequencer and register state
        self.status = 0
        self.readouts = []
        self.overruns = []
        self.sensitive = []

        # STATUS.saturated from the cycles of the clamps
        self.saturations = []
        self.saturated_clear = None

    # register writes
    def write(self, address, value, cycle):
        if address == ADDRESS_CTRL:
            self.ctrl = value & 0xF3
        elif address == ADDRESS_STATUS:
            self.status &= ~(value & STATUS_STICKY & ~STATUS_SATURATED)
            if value & STATUS_SATURATED:
                self.saturated_clear = cycle
        elif ADDRESS_NOISE_SCALE <= address < ADDRESS_NOISE_SCALE + 4 * BEAMS and address % 4 == 0:
            self.noise_scale[(address - ADDRESS_NOISE_SCALE) // 4] = value & 0xFFFF
        else:
            raise ValueError(f"register write to 0x{address:03x} is not modelled")

    # pulse start
    def start_pulse(self, samples, gap):
        first = samples[0]
        pulse = Pulse(start=first.cycle, end=samples[-1].cycle, beam=first.beam,
                      orbit=first.orbit, rxonly=first.rxonly,
                      flagged=any(sample.intend for sample in samples))
        if gap < 2 * self.n:
            pulse.errors |= STATUS_GAP
        if first.beam >= BEAMS:
            pulse.errors |= STATUS_BEAM
        if not self.ctrl & 1:
            pulse.errors |= STATUS_DISABLED
        self.status |= pulse.errors
        pulse.accepted = pulse.errors == 0
        pulse.ctrl = self.ctrl
        pulse.pair = self.active_pair
        if pulse.accepted:
            self.process(pulse, samples)
        return pulse

    def saturate(self, cycle, unit, beam, channel, value):
        self.saturations.append(Saturation(cycle, unit, beam, channel, value))

    def saturated(self, offset=0):
        clear = self.saturated_clear
        return any(clear is None or event.cycle + offset >= clear for event in self.saturations)

    # data path of one accepted pulse
    def process(self, pulse, samples):
        n = self.n
        frequency = self.table[pulse.beam << 5 | pulse.orbit] & 0xFFFFFF
        coef_set = (pulse.ctrl >> 1) & 1
        shift = (pulse.ctrl >> 4) & 0xF
        count = len(samples) // n
        if count == 0:
            return

        mixed = mix([(sample.i, sample.q) for sample in samples[:count * n]], frequency)
        frames = [mixed[f * n:(f + 1) * n] for f in range(count)]
        filtered = polyphase(frames, coefficient_taps(self.coef, n, coef_set))
        transformed = [fft(row) for row in filtered]
        for f, spectrum in enumerate(transformed):
            cycle = pulse.start + (f + 1) * n - 1
            powers = []
            for j, (re, im) in enumerate(spectrum):
                value = power(re, im, shift)
                if value > SUM_LIMIT:
                    self.saturate(cycle + self.timing.adder_delay + j, "detector", pulse.beam,
                                  self.order[j], value)
                powers.append(min(value, SUM_LIMIT))
            pulse.spectra.append(Spectrum(cycle=cycle, beam=pulse.beam, rxonly=pulse.rxonly,
                                          pair=pulse.pair, powers=powers))
        if self.trace:
            pulse.trace = {"frequency": frequency, "mixed": mixed, "filtered": filtered,
                           "transformed": transformed}

        # accumulate
        for spectrum in pulse.spectra:
            bank = self.banks[spectrum.pair][spectrum.rxonly]
            first_touch = not self.touched[spectrum.pair][spectrum.rxonly][spectrum.beam]
            self.touched[spectrum.pair][spectrum.rxonly][spectrum.beam] = True
            for j, value in enumerate(spectrum.powers):
                address = bank_address(spectrum.beam, self.order[j], n)
                if first_touch:
                    bank[address] = value
                    continue
                total = bank[address] + value
                if total > SUM_LIMIT:
                    self.saturate(spectrum.cycle + self.timing.adder_delay + j, "accumulator",
                                  spectrum.beam, self.order[j], total)
                bank[address] = accumulate(bank[address], value)
            self.newest[spectrum.pair] = spectrum

    # pulse end
    def end_pulse(self, pulse):
        if pulse.accepted and pulse.length % self.n:
            self.status |= STATUS_PARTIAL
            pulse.errors |= STATUS_PARTIAL
        if pulse.flagged:
            self.honour(pulse)

    def busy_readout(self, cycle):
        for readout in self.readouts:
            if readout.honour_cycle <= cycle <= readout.last_word_cycle:
                return readout
        return None

    def honour(self, pulse):
        n = self.n
        timing = self.timing
        cycle = pulse.end + 1
        words = BEAMS * n

        # overrun
        if self.readouts:
            previous = self.readouts[-1]
            surely_busy = previous.honour_cycle + words - 1
            surely_idle = previous.flag_cycle + LATENCY_BOUND + words
            if surely_busy < cycle <= surely_idle:
                self.sensitive.append(f"flag at cycle {pulse.end}: overrun depends on timing")
        if self.busy_readout(cycle):
            self.status |= STATUS_OVERRUN
            self.overruns.append(pulse.end)
            return

        # cut-through decision
        pair = self.active_pair
        newest = self.newest[pair]
        cut_beam = None
        if newest is not None and newest.cycle + timing.adder_delay > cycle:
            cut_beam = newest.beam
        if newest is not None and newest.beam != 0:
            early = newest.cycle + timing.adder_delay - timing.uncertainty > cycle
            late = newest.cycle + timing.adder_delay + timing.uncertainty > cycle
            if early != late:
                self.sensitive.append(f"flag at cycle {pulse.end}: beam order depends on timing")

        # readout timing
        if cut_beam is not None:
            first_word = newest.cycle + timing.adder_delay + timing.adder_to_east
        else:
            start = cycle
            if newest is not None:
                start = max(start, newest.cycle + timing.adder_delay + n - 1 + timing.write_delay)
            first_word = start + timing.read_to_east

        # cell words
        readout = Readout(flag_cycle=pulse.end, honour_cycle=cycle, pair=pair,
                          cut_through_beam=cut_beam, first_word_cycle=first_word,
                          noise_scale=list(self.noise_scale))
        beams = list(range(BEAMS))
        if cut_beam is not None:
            beams.remove(cut_beam)
            beams.insert(0, cut_beam)
        for beam in beams:
            for channel in self.order:
                signal = self.bank_value(pair, 0, beam, channel)
                noise = self.bank_value(pair, 1, beam, channel)
                value = difference(signal, noise, self.noise_scale[beam])
                if not CELL_MIN <= value <= CELL_MAX:
                    self.saturate(first_word + len(readout.cells), "readout", beam, channel, value)
                readout.cells.append(Cell(cell_word(signal, noise, self.noise_scale[beam]),
                                          beam, channel))
        self.readouts.append(readout)

        # swap pairs
        self.active_pair ^= 1
        for kind in range(2):
            self.touched[self.active_pair][kind] = [False] * BEAMS

    def bank_value(self, pair, kind, beam, channel):
        if not self.touched[pair][kind][beam]:
            return 0
        return self.banks[pair][kind][bank_address(beam, channel, self.n)]

    def run(self, samples, writes=()):
        """Run a west timeline and register writes; return a Result.

        `samples` is a list of Sample in increasing cycle order; entries with
        valid 0 are idle cycles like unlisted ones. `writes` holds
        (cycle, byte offset, value) for CTRL, STATUS (write 1 to clear) and
        NOISE_SCALE0..5. A write at cycle w is seen by a pulse start or flag
        at cycle w or later, and a STATUS write leaves STATUS.saturated set
        when a clamp falls at cycle w or later.
        """
        events = []
        for cycle, address, value in writes:
            events.append((cycle, 0, "write", (address, value, cycle)))
        groups = split_pulses(samples)
        previous_end = -1
        for index, group in enumerate(groups):
            gap = min(group[0].cycle - previous_end - 1, 2 * self.n)
            events.append((group[0].cycle, 1, "start", (index, gap)))
            events.append((group[-1].cycle + 1, 1, "end", (index,)))
            previous_end = group[-1].cycle
        events.sort(key=lambda event: (event[0], event[1]))

        pulses = []
        for _, _, kind, arguments in events:
            if kind == "write":
                self.write(*arguments)
            elif kind == "start":
                index, gap = arguments
                pulses.append(self.start_pulse(groups[index], gap))
            else:
                self.end_pulse(pulses[arguments[0]])

        # saturated bit
        status = self.status
        if self.saturated():
            status |= STATUS_SATURATED
        uncertainty = self.timing.uncertainty
        if self.saturated(-uncertainty) != self.saturated(uncertainty):
            self.sensitive.append(f"STATUS write at cycle {self.saturated_clear}: "
                                  "saturated depends on timing")

        return Result(n=self.n, pulses=pulses, readouts=self.readouts, status=status,
                      integrations=len(self.readouts), overruns=self.overruns,
                      sensitive=self.sensitive, saturations=self.saturations)


def run(n, config, samples, writes=(), timing=None, bank_fill=0, trace=False):
    """Model a timeline from reset; see DfbModel.run."""
    return DfbModel(n, config, timing, bank_fill, trace).run(samples, writes)
