"""Bit-exact model of the Mwanza-IQC channel partition and its calibration path.

The channel is modelled one sample at a time with Python integers, in the
order the data path computes: DC removal, the Farrow interpolator on Q, the
widely-linear FIR and the output rounding. Complex values are (real, imag)
tuples of integers. The calibration half covers the tone NCO, the correlator,
the LMS update of the centre image tap and the coefficient word packing.
"""

import math
from collections import deque
from dataclasses import dataclass, field

DEFAULT_IMAGE_TAPS = 5
MAX_IMAGE_TAPS = 6

# Register stages from the ADC port to the beamformer port
PORT_REGISTERS = 18

# Samples between the input register and the FIR that still name a set
IN_FLIGHT = 12

# Capture words per channel and kind: mwanza_iqc and mwanza_iqc_deep
CAPTURE_DEPTHS = (256, 512)
DEFAULT_CAPTURE_DEPTH = 256
NCO_AMPLITUDE = 2047
DEFAULT_LMS_SHIFT = 14


# Rounding and saturation

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat_symmetric(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def centre_offset(image_taps):
    return (image_taps - 1) // 2


def port_latency(image_taps=DEFAULT_IMAGE_TAPS):
    """Cycles from an ADC sample at its port to its direct term at the beamformer."""
    return PORT_REGISTERS + 2 + centre_offset(image_taps)


# Complex arithmetic

def complex_multiply(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def conjugate(x):
    return (x[0], -x[1])


# Coefficient sets

def mu_over_six(mu):
    return rnd(mu * 43691, 16)


@dataclass
class CoefSet:
    a: tuple = (16384, 0)
    mu: int = 0
    taps: list = field(default_factory=lambda: [(0, 0)] * MAX_IMAGE_TAPS)
    spare: int = 0

    def __post_init__(self):
        self.taps = list(self.taps) + [(0, 0)] * (MAX_IMAGE_TAPS - len(self.taps))
        fields = [self.a[0], self.a[1], self.mu]
        fields += [part for tap in self.taps for part in tap]
        for value in fields:
            if not -32768 <= value <= 32767:
                raise ValueError(f"coefficient field {value} is outside 16 bits")
        if not 0 <= self.spare <= 0xFFFF:
            raise ValueError("spare field is outside 16 bits")

    @property
    def mu6(self):
        return mu_over_six(self.mu)

    def to_words(self):
        word0 = (to_unsigned(self.a[0], 16)
                 | to_unsigned(self.a[1], 16) << 16
                 | to_unsigned(self.mu, 16) << 32
                 | self.spare << 48)
        words = [word0]
        for pair in range(3):
            word = 0
            for slot in range(2):
                real, imag = self.taps[2 * pair + slot]
                word |= to_unsigned(real, 16) << (32 * slot)
                word |= to_unsigned(imag, 16) << (32 * slot + 16)
            words.append(word)
        return words

    @classmethod
    def from_words(cls, words):
        if len(words) != 4:
            raise ValueError("a set is four words")

        def part(word, index):
            return to_signed(word >> (16 * index), 16)

        taps = []
        for word in words[1:]:
            taps.append((part(word, 0), part(word, 1)))
            taps.append((part(word, 2), part(word, 3)))
        return cls(a=(part(words[0], 0), part(words[0], 1)),
                   mu=part(words[0], 2),
                   taps=taps,
                   spare=(words[0] >> 48) & 0xFFFF)


@dataclass
class Swap:
    sample: int
    coef: CoefSet
    enable: bool = False


def schedule_sets(count, initial, swaps=(), in_flight=IN_FLIGHT):
    """Tag every sample with a register set, following the reload rules.

    Returns (tags, sets, applied): tags[n] is the set number sample n carries,
    sets[n] the coefficients it names, applied the swap samples actually used.
    A swap needs a set that no sample of the last in_flight names. When all
    three are named, the swap waits for the first sample where one is free.
    The lowest free set number is taken.
    """
    pending = [item if isinstance(item, Swap) else Swap(*item) for item in swaps]
    for earlier, later in zip(pending, pending[1:]):
        if later.sample <= earlier.sample:
            raise ValueError("swaps must be in order of sample")

    tags = []
    sets = []
    applied = []
    contents = {0: initial}
    current = 0
    position = 0
    for sample in range(count):
        if position < len(pending) and sample >= pending[position].sample:
            named = set(tags[max(0, sample - in_flight):sample])
            if sample < in_flight:
                named.add(0)
            named.add(current)
            free = [number for number in range(3) if number not in named]
            if free:
                swap = pending[position]
                position += 1
                if position < len(pending) and pending[position].sample <= sample:
                    raise ValueError(f"swap at {swap.sample} waited past the next swap")
                current = free[0]
                contents[current] = swap.coef
                applied.append(Swap(sample, swap.coef, swap.enable))
        tags.append(current)
        sets.append(contents[current])
    return tags, sets, applied


# Data path stages

class DcRemoval:
    def __init__(self, enable=False, shift=0):
        if not 0 <= shift <= 15:
            raise ValueError("dc_shift is four bits")
        self.enable = enable
        self.shift = shift
        self.accumulator = 0

    def step(self, adc, valid=True):
        sample = adc << 4
        if not self.enable:
            self.accumulator = 0
            return sample

        # A shift lowered while the channel was off can leave a mean beyond 17 bits
        mean = sat(self.accumulator >> self.shift, 17)
        difference = sample - mean
        assert -(1 << 17) <= difference < (1 << 17)
        if valid:
            self.accumulator += difference
            assert -(1 << 31) <= self.accumulator < (1 << 31)
        return sat(difference, 16)


def farrow(p_m, p_0, p_1, p_2, mu, mu6):
    """Return (y, h3, h2, h1) for the four Q samples, oldest first."""
    f0 = p_0
    f1 = -2 * p_m - 3 * p_0 + 6 * p_1 - p_2
    f2 = 3 * p_m - 6 * p_0 + 3 * p_1
    f3 = -p_m + 3 * p_0 - 3 * p_1 + p_2

    h3 = rnd(f3, 5)
    h2 = sat(rnd(f2, 5) + rnd(mu * h3, 15), 16)
    h1 = sat(rnd(f1, 5) + rnd(mu * h2, 15), 16)
    y = sat(f0 + rnd(mu6 * h1, 12), 16)
    return y, h3, h2, h1


def widely_linear(window, coef, image_taps):
    """Return the exact sum w(n); window[k] is z(n-k)."""
    direct = complex_multiply(coef.a, window[centre_offset(image_taps)])
    real, imag = direct
    for index in range(image_taps):
        term = complex_multiply(coef.taps[index], conjugate(window[index]))
        real += term[0]
        imag += term[1]
    return real, imag


# The beamformer negates Q for the conjugate, and -8192 has no 14-bit negation,
# so the output range is -8191 to +8191 (sat14s).
def round_output(value):
    return sat_symmetric(rnd(value, 16), 14)


# Channel

class Channel:
    """One partition's data path, advanced one sample per call of step()."""

    def __init__(self, image_taps=DEFAULT_IMAGE_TAPS, dc_enable=False, dc_shift=0,
                 primed=True):
        if not 2 <= image_taps <= MAX_IMAGE_TAPS:
            raise ValueError("IMAGE_TAPS is 2 to 6")
        self.image_taps = image_taps
        self.dc_i = DcRemoval(dc_enable, dc_shift)
        self.dc_q = DcRemoval(dc_enable, dc_shift)

        # Histories start at zero, as after a run of zero samples
        self.i_history = deque([0, 0], maxlen=2)
        self.q_history = deque([0, 0, 0], maxlen=3)
        self.z_history = deque([(0, 0)] * (image_taps - 1), maxlen=image_taps - 1)

        # Consecutive valid samples since the latest enable swap
        self.history_needed = image_taps + 3
        self.enabled = primed
        self.valid_count = self.history_needed if primed else 0

    def step(self, adc_i, adc_q, coef, valid_in=True, enable_swap=False):
        """Return (out_valid, out_i, out_q, trace) for one ADC sample."""
        if not (-2048 <= adc_i < 2048 and -2048 <= adc_q < 2048):
            raise ValueError("ADC samples are 12 bits")

        # DC removal
        i_now = self.dc_i.step(adc_i, valid_in)
        q_now = self.dc_q.step(adc_q, valid_in)

        # Farrow on Q, matching delay on I
        q_old = list(self.q_history)
        y, h3, h2, h1 = farrow(q_old[2], q_old[1], q_old[0], q_now, coef.mu, coef.mu6)
        z = (self.i_history[1], y)
        self.q_history.appendleft(q_now)
        self.i_history.appendleft(i_now)

        # Widely-linear FIR
        window = [z] + list(self.z_history)
        w_real, w_imag = widely_linear(window, coef, self.image_taps)
        self.z_history.appendleft(z)

        # Output valid
        if enable_swap:
            self.enabled = True
            self.valid_count = 0
        if valid_in and self.enabled:
            self.valid_count = min(self.valid_count + 1, self.history_needed)
        else:
            # A disable ends the enable, and only the next enable swap counts again
            self.enabled = False
            self.valid_count = 0
        valid = self.valid_count >= self.history_needed

        out_i = round_output(w_real) if valid else 0
        out_q = round_output(w_imag) if valid else 0
        trace = {"i": i_now, "q": q_now, "h3": h3, "h2": h2, "h1": h1, "z": z,
                 "w": (w_real, w_imag)}
        return valid, out_i, out_q, trace


def run_channel(samples, initial, swaps=(), image_taps=DEFAULT_IMAGE_TAPS,
                dc_enable=False, dc_shift=0, valid_in=None, primed=True):
    """Run a list of (adc_i, adc_q) samples and return (out_valid, out_i, out_q) per sample.

    initial is the set current before sample 0, and swaps lists (sample, set)
    or Swap entries. An entry marked enable restarts the output valid count.
    """
    count = len(samples)
    tags, sets, applied = schedule_sets(count, initial, swaps)
    enable_samples = {swap.sample for swap in applied if swap.enable}
    channel = Channel(image_taps, dc_enable, dc_shift, primed)
    outputs = []
    for index, (adc_i, adc_q) in enumerate(samples):
        valid = True if valid_in is None else bool(valid_in[index])
        result = channel.step(adc_i, adc_q, sets[index], valid, index in enable_samples)
        outputs.append(result[:3])
    return outputs


# Capture words

def pack_raw_word(adc_i, adc_q, valid):
    return to_unsigned(adc_i, 12) | to_unsigned(adc_q, 12) << 16 | int(valid) << 31


def pack_corrected_word(out_i, out_q, valid):
    return to_unsigned(out_i, 14) | to_unsigned(out_q, 14) << 16 | int(valid) << 31


def unpack_corrected_word(word):
    return to_signed(word, 14), to_signed(word >> 16, 14), bool(word >> 31 & 1)


# Tone NCO

# Entry 9 is 448.5002 before rounding, so a table made with a coarse sine
# can round it the other way.
QUARTER_WAVE = tuple(math.floor(NCO_AMPLITUDE * math.sin(2 * math.pi * index / 256) + 0.5)
                     for index in range(65))


def nco_phase(address, tone_inc):
    return (address * tone_inc) & 0xFFFF


def nco_sin(k):
    quadrant, index = divmod(k & 0xFF, 64)
    if quadrant == 0:
        return QUARTER_WAVE[index]
    if quadrant == 1:
        return QUARTER_WAVE[64 - index]
    if quadrant == 2:
        return -QUARTER_WAVE[index]
    return -QUARTER_WAVE[64 - index]


def nco_cos(k):
    return nco_sin((k + 64) & 0xFF)


def nco_tone(address, tone_inc):
    """Return (cos, sin) for a capture address."""
    k = nco_phase(address, tone_inc) >> 8
    return nco_cos(k), nco_sin(k)


# Correlator and LMS

def correlation_shift(depth=DEFAULT_CAPTURE_DEPTH):
    """The rounding shift of the results, so that both depths give sum / (depth * 2**10)."""
    if depth not in CAPTURE_DEPTHS:
        raise ValueError(f"capture depth {depth} is not one of {CAPTURE_DEPTHS}")
    return 10 + depth.bit_length() - 1


def correlation_sums(corrected, tone_inc):
    """Return the exact sums (Dacc, Iacc) over the corrected samples (yr, yi) of one capture."""
    desired = [0, 0]
    image = [0, 0]
    for address, sample in enumerate(corrected):
        tone = nco_tone(address, tone_inc)
        product = complex_multiply(sample, conjugate(tone))
        desired[0] += product[0]
        desired[1] += product[1]
        product = complex_multiply(sample, tone)
        image[0] += product[0]
        image[1] += product[1]
    return tuple(desired), tuple(image)


def correlate(corrected, tone_inc, depth=DEFAULT_CAPTURE_DEPTH):
    """Return (D, I) for the corrected samples (yr, yi) of one capture."""
    shift = correlation_shift(depth)
    if len(corrected) != depth:
        raise ValueError(f"a capture of depth {depth} holds {len(corrected)} words")
    desired, image = correlation_sums(corrected, tone_inc)

    def result(value):
        return tuple(sat(rnd(part, shift), 16) for part in value)

    return result(desired), result(image)


def lms_update(coef, desired, image, lms_shift=DEFAULT_LMS_SHIFT,
               image_taps=DEFAULT_IMAGE_TAPS):
    """Return a copy of the set with b_D moved against the image gradient."""
    if not 0 <= lms_shift <= 31:
        raise ValueError("LMS_SHIFT is five bits")

    # The imaginary part reaches 2**31 only with all four parts at -32768.
    # We keep the exact product there rather than wrap it.
    gradient = complex_multiply(image, desired)
    centre = centre_offset(image_taps)
    real, imag = coef.taps[centre]
    taps = list(coef.taps)
    taps[centre] = (sat(real - rnd(gradient[0], lms_shift), 16),
                    sat(imag - rnd(gradient[1], lms_shift), 16))
    return CoefSet(a=coef.a, mu=coef.mu, taps=taps, spare=coef.spare)
