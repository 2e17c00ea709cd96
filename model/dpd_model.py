import math
from dataclasses import dataclass, field

import numpy as np

FRAME = 1024
HALF = 512
STAGES = 10
TRIBUTARIES = 4  # XI, XQ, YI, YQ
XI, XQ, YI, YQ = range(TRIBUTARIES)


# NUMBER FORMATS

def clamp(value, low, high):
    return np.clip(np.asarray(value, dtype=np.int64), low, high)


def sat16(value):
    return clamp(value, -32768, 32767)


def sathalf(value):
    return clamp(value, -16384, 16383)


def sat8(value):
    return clamp(value, -128, 127)


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev10(index):
    return int(f"{index:010b}"[::-1], 2)


BITREV = np.array([bitrev10(p) for p in range(FRAME)], dtype=np.int64)


# PARAMETERS

@dataclass
class Params:
    lags: int = 16
    iterations: int = 1
    avg_log2: int = 2
    window_base: int = 0
    peak_ratio: int = 0x40
    gain: int = 0x1000
    norm: int = 0x0100
    tracking: bool = True
    retry_limit: int = 16
    acquire: bool = False


# LOOPBACK

def loopback(drive, delay):
    """Monitor receiver samples for playback index j = 0..1023, one row per tributary."""
    drive = np.asarray(drive, dtype=np.int64)
    played = np.roll(drive, delay, axis=1)
    v = played >> 8
    return sat8(v - ((v * v * v) >> 16))


# CAPTURE AND AVERAGING

def capture_sum(frames):
    frames = [np.asarray(frame, dtype=np.int64) for frame in frames]
    total = frames[0].copy()
    for frame in frames[1:]:
        total = total + frame
    return total


def capture(drive, delay, avg_log2):
    samples = loopback(drive, delay)
    return capture_sum([samples] * (1 << avg_log2))


def averaged(sums, avg_log2):
    return np.asarray(sums, dtype=np.int64) >> avg_log2


# CORRELATION

def correlate(target, sums, avg_log2, base, lags):
    target = np.asarray(target, dtype=np.int64)
    samples = averaged(sums, avg_log2)
    index = np.arange(FRAME)
    values = []
    for k in range(lags):
        rotated = samples[:, (index + base + k) % FRAME]
        values.append(int(np.sum(target * rotated)))
    return values


def peak(values):
    best = max(values)
    return values.index(best), best


def qualified(values, ratio):
    k, best = peak(values)
    magnitude = sum(abs(v) for v in values)
    return best > 0 and best * 16 * len(values) > ratio * magnitude


@dataclass
class Outcome:
    lag: int
    value: int
    qualified: bool
    accepted: bool
    base: int  # working base after the pass


def outcome(values, ratio, base, tracking):
    lags = len(values)
    k, best = peak(values)
    good = qualified(values, ratio)
    accepted = good and 1 <= k <= lags - 2
    new_base = base
    if good and tracking:
        new_base = (base + k - lags // 2) % FRAME
    return Outcome(k, best, good, accepted, new_base)


def acquire(target, sums, avg_log2, lags):
    best_position = 0
    best_value = None
    for w in range(-(-FRAME // lags)):
        base = (w * lags) % FRAME
        values = correlate(target, sums, avg_log2, base, lags)
        k, value = peak(values)
        if best_value is None or value > best_value:
            best_value = value
            best_position = (base + k) % FRAME
    working_base = (best_position - lags // 2) % FRAME
    return working_base, best_position, best_value


# ERROR

def aligned(sums, base, lag):
    index = (np.arange(FRAME) + base + lag) % FRAME
    return np.asarray(sums, dtype=np.int64)[:, index]


def error(target, aligned_sums, norm, avg_log2):
    target = np.asarray(target, dtype=np.int64)
    return sathalf((target << 8) - ((aligned_sums * norm) >> avg_log2))


def polarizations(error_frame):
    """Error frame as two complex frames, each an (re, im) pair of int64 arrays."""
    return [(error_frame[XI].copy(), error_frame[XQ].copy()),
            (error_frame[YI].copy(), error_frame[YQ].copy())]


# TWIDDLES

def twiddle_table():
    cos = [int(math.floor(32767 * math.cos(2 * math.pi * k / FRAME) + 0.5)) for k in range(256)]
    sin = [int(math.floor(32767 * math.sin(2 * math.pi * k / FRAME) + 0.5)) for k in range(256)]
    return np.array(cos, dtype=np.int64), np.array(sin, dtype=np.int64)


def twiddle(exponent, table):
    """W^e = exp(-2 pi j e / 1024) from the quarter-wave table, e = 0..511."""
    cos, sin = table
    exponent = np.asarray(exponent, dtype=np.int64)
    low = exponent < 256
    quarter = np.where(low, exponent, exponent - 256)
    real = np.where(low, cos[quarter], -sin[quarter])
    imag = np.where(low, -sin[quarter], -cos[quarter])
    return real, imag


def complex_product(a, b):
    ar, ai = a
    br, bi = b
    return ar * br - ai * bi, ar * bi + ai * br


# TRANSFORM

def halve_even(total):
    """total / 2, rounded half to even, so the sum branch has no mean error."""
    floor = total >> 1
    return floor + (total & floor & 1)


def forward_stage(x, stage, table):
    re, im = x
    i = np.arange(HALF)
    ar, ai = re[:HALF], im[:HALF]
    br, bi = re[HALF:], im[HALF:]
    w = twiddle((i >> stage) << stage, table)
    pr, pi = complex_product((ar - br, ai - bi), w)

    out_re = np.empty(FRAME, dtype=np.int64)
    out_im = np.empty(FRAME, dtype=np.int64)
    out_re[0::2] = sat16(halve_even(ar + br))
    out_im[0::2] = sat16(halve_even(ai + bi))
    out_re[1::2] = sat16((pr + (1 << 15)) >> 16)
    out_im[1::2] = sat16((pi + (1 << 15)) >> 16)
    return out_re, out_im


def forward(x, table, stages=STAGES):
    for stage in range(stages):
        x = forward_stage(x, stage, table)
    return x


def weight(x, coefficients):
    """coefficients holds H in bit-reversed position, as the coefficient memory does."""
    pr, pi = complex_product(x, coefficients)
    return sat16((pr + (1 << 13)) >> 14), sat16((pi + (1 << 13)) >> 14)


def inverse_stage(x, stage, table):
    re, im = x
    i = np.arange(HALF)
    ar, ai = re[0::2], im[0::2]
    br, bi = re[1::2], im[1::2]
    shift = STAGES - 1 - stage
    wr, wi = twiddle((i >> shift) << shift, table)
    ur, ui = complex_product((br, bi), (wr, -wi))
    ur = (ur + (1 << 14)) >> 15
    ui = (ui + (1 << 14)) >> 15

    out_re = np.concatenate([sat16(ar + ur), sat16(ar - ur)])
    out_im = np.concatenate([sat16(ai + ui), sat16(ai - ui)])
    return out_re, out_im


def inverse(x, table, stages=STAGES):
    for stage in range(stages):
        x = inverse_stage(x, stage, table)
    return x


def transform(x, coefficients, table):
    return inverse(weight(forward(x, table), coefficients), table)


def coefficients_by_position(bins):
    """H by natural bin, shape (2, 1024) complex ints, to the stored bit-reversed order."""
    re = np.asarray(bins[0], dtype=np.int64)
    im = np.asarray(bins[1], dtype=np.int64)
    return re[BITREV], im[BITREV]


# UPDATE

def update(drive, result, gain):
    drive = np.asarray(drive, dtype=np.int64)
    result = np.asarray(result, dtype=np.int64)
    return sat16(drive + ((result * gain) >> 14))


# ITERATION AND RUN

@dataclass
class Pass:
    base: int
    values: list
    outcome: Outcome


@dataclass
class Iteration:
    passes: list
    aligned: np.ndarray
    error: np.ndarray
    result: np.ndarray
    drive: np.ndarray


@dataclass
class Run:
    acquired_base: int | None
    acquired_position: int | None
    acquired_value: int | None
    iterations: list = field(default_factory=list)
    rejects: int = 0
    retry_limit_hit: bool = False
    base: int = 0
    drive: np.ndarray | None = None
    passes_left: list = field(default_factory=list)


def filter_error(error_frame, coefficients, table):
    """coefficients: per polarization, (re, im) in stored bit-reversed position."""
    result = np.empty_like(error_frame)
    for pol, x in enumerate(polarizations(error_frame)):
        re, im = transform(x, coefficients[pol], table)
        result[2 * pol] = re
        result[2 * pol + 1] = im
    return result


def iterate(target, drive, sums, lag, base, params, coefficients, table):
    aligned_sums = aligned(sums, base, lag)
    error_frame = error(target, aligned_sums, params.norm, params.avg_log2)
    result = filter_error(error_frame, coefficients, table)
    new_drive = update(drive, result, params.gain)
    return aligned_sums, error_frame, result, new_drive


def run(target, drive, delay, params, coefficients, table=None):
    """Sequencer with a deterministic loopback, so every capture of one drive frame is equal."""
    table = twiddle_table() if table is None else table
    target = np.asarray(target, dtype=np.int64)
    drive = np.asarray(drive, dtype=np.int64)
    base = params.window_base % FRAME
    record = Run(None, None, None)

    sums = capture(drive, delay, params.avg_log2)
    if params.acquire:
        base, position, value = acquire(target, sums, params.avg_log2, params.lags)
        record.acquired_base, record.acquired_position, record.acquired_value = base, position, value

    passes = []
    failures = 0
    while len(record.iterations) < params.iterations:
        values = correlate(target, sums, params.avg_log2, base, params.lags)
        result = outcome(values, params.peak_ratio, base, params.tracking)
        passes.append(Pass(base, values, result))

        if result.accepted:
            aligned_sums, error_frame, filtered, drive = iterate(
                target, drive, sums, result.lag, base, params, coefficients, table)
            record.iterations.append(Iteration(passes, aligned_sums, error_frame, filtered, drive))
            passes = []
            failures = 0
        else:
            record.rejects += 1
            failures += 1

        base = result.base
        if failures >= params.retry_limit:
            record.retry_limit_hit = True
            break
        sums = capture(drive, delay, params.avg_log2)

    record.base = base
    record.drive = drive
    record.passes_left = passes
    return record


# PACKING: DRIVE FRAME

def pack_drive(samples):
    """samples: the four tributaries of one time index."""
    word = 0
    for t in range(TRIBUTARIES):
        word |= to_unsigned(samples[t], 16) << (16 * t)
    return word


def unpack_drive(word):
    return [to_signed(word >> (16 * t), 16) for t in range(TRIBUTARIES)]


def drive_words(frame):
    frame = np.asarray(frame)
    return [pack_drive(frame[:, n]) for n in range(FRAME)]


def drive_location(n):
    return n & 3, n >> 2  # macro, address


# PACKING: CAPTURE ACCUMULATOR

def pack_capture(sums4):
    word = 0
    for j in range(4):
        word |= to_unsigned(sums4[j], 16) << (16 * j)
    return word


def unpack_capture(word):
    return [to_signed(word >> (16 * j), 16) for j in range(4)]


def capture_words(sums):
    """Space 1 image: address lane * 256 + a."""
    sums = np.asarray(sums)
    return [pack_capture(sums[lane, 4 * a:4 * a + 4]) for lane in range(TRIBUTARIES) for a in range(256)]


# PACKING: ERROR STORE

def pack_error(first, second):
    """first and second are (I, Q) of samples 2w' and 2w'+1."""
    low = to_unsigned(first[0], 16) | to_unsigned(first[1], 16) << 16
    high = to_unsigned(second[0], 16) | to_unsigned(second[1], 16) << 16
    return low | high << 32


def unpack_error(word):
    return ((to_signed(word, 16), to_signed(word >> 16, 16)),
            (to_signed(word >> 32, 16), to_signed(word >> 48, 16)))


def error_location(word_index):
    """Word w of a bank: macro {w[8], w[0]}, address {w[9], w[7:1]}."""
    macro = ((word_index >> 8) & 1) << 1 | (word_index & 1)
    address = ((word_index >> 9) & 1) << 7 | ((word_index >> 1) & 0x7F)
    return macro, address


def error_words(frames):
    """One bank from the two polarizations' position arrays, words w = pol * 512 + w'."""
    words = []
    for re, im in frames:
        for w in range(HALF):
            words.append(pack_error((re[2 * w], im[2 * w]), (re[2 * w + 1], im[2 * w + 1])))
    return words


def error_address(bank, word_index):
    return bank * 1024 + word_index


# PACKING: TARGET FRAME

def pack_target_pair(first, second):
    """Space 3 word: times 2p and 2p+1, four 8-bit tributaries each, XI low."""
    word = 0
    for j, samples in enumerate((first, second)):
        for t in range(TRIBUTARIES):
            word |= to_unsigned(samples[t], 8) << (32 * j + 8 * t)
    return word


def unpack_target_pair(word):
    return [[to_signed(word >> (32 * j + 8 * t), 8) for t in range(TRIBUTARIES)] for j in range(2)]


def target_words(target):
    target = np.asarray(target)
    return [pack_target_pair(target[:, 2 * p], target[:, 2 * p + 1]) for p in range(HALF)]


def target_macro_word(target, address):
    """128-bit word at address w: tributary t of time 4w+j at bits 32j + 8t."""
    target = np.asarray(target)
    word = 0
    for j in range(4):
        for t in range(TRIBUTARIES):
            word |= to_unsigned(target[t, 4 * address + j], 8) << (32 * j + 8 * t)
    return word


# PACKING: COEFFICIENTS

def pack_coefficient(re, im):
    return to_unsigned(re, 16) | to_unsigned(im, 16) << 16


def unpack_coefficient(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def coefficient_words(bins):
    """Space 4 image: pol * 1024 + bin, natural bin order."""
    return [pack_coefficient(bins[pol][0][b], bins[pol][1][b]) for pol in range(2) for b in range(FRAME)]


def coefficient_macro_word(stored, address):
    """128-bit word at address w: positions 4w..4w+3, each {im, re} at bits 32j."""
    re, im = stored
    word = 0
    for j in range(4):
        word |= pack_coefficient(re[4 * address + j], im[4 * address + j]) << (32 * j)
    return word


def coefficient_location(pol, natural_bin):
    position = bitrev10(natural_bin)
    return pol, position >> 2, position & 3  # macro, address, field


# PACKING: TWIDDLES

def pack_twiddle(cos, sin):
    return to_unsigned(cos, 16) | to_unsigned(sin, 16) << 16


def unpack_twiddle(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def twiddle_words(table):
    cos, sin = table
    return [pack_twiddle(cos[k], sin[k]) for k in range(256)]
