import math
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
import dpd_model as dpd  # noqa: E402
import make_cases  # noqa: E402

TABLE = dpd.twiddle_table()
UNITY = (np.full(dpd.FRAME, 16384, dtype=np.int64), np.zeros(dpd.FRAME, dtype=np.int64))


def random_frame(seed, amplitude):
    rng = np.random.default_rng(seed)
    return (rng.integers(-amplitude, amplitude + 1, dpd.FRAME),
            rng.integers(-amplitude, amplitude + 1, dpd.FRAME))


def as_complex(x):
    return x[0] + 1j * x[1]


# QUANTIZATION BOUNDS

def twiddle_deviation():
    """Largest |W_q / 32768 - W| over the exponents a stage can use."""
    exponent = np.arange(dpd.HALF)
    quantized = as_complex(dpd.twiddle(exponent, TABLE)) / 32768
    return float(np.max(np.abs(quantized - np.exp(-2j * np.pi * exponent / dpd.FRAME))))


def forward_rounding(x, stage, delta):
    """Bound on each output's own rounding error: floor and twiddle quantization."""
    re, im = x
    difference = np.abs((re[:dpd.HALF] - re[dpd.HALF:]) + 1j * (im[:dpd.HALF] - im[dpd.HALF:]))
    bound = np.empty(dpd.FRAME)
    bound[0::2] = math.sqrt(2) / 2
    bound[1::2] = math.sqrt(2) + difference / 2 * delta
    return bound


def inverse_rounding(x, stage, delta):
    re, im = x
    odd = np.abs(re[1::2] + 1j * im[1::2])
    own = math.sqrt(2) + odd * delta
    return np.concatenate([own, own])


def forward_bound(x):
    """Per-sample bound: a DIF stage halves, so carried error never grows."""
    delta = twiddle_deviation()
    carried = 0.0
    for stage in range(dpd.STAGES):
        carried += float(np.max(forward_rounding(x, stage, delta)))
        x = dpd.forward_stage(x, stage, TABLE)
    return carried


def round_trip_rms_bound(x):
    """RMS bound from the l2 gains of the exact stages, 1/sqrt(2) forward and sqrt(2) inverse."""
    delta = twiddle_deviation()
    terms = []
    for stage in range(dpd.STAGES):
        norm = np.linalg.norm(forward_rounding(x, stage, delta))
        terms.append(norm * 2 ** (-(dpd.STAGES - 1 - stage) / 2) * 2 ** (dpd.STAGES / 2))
        x = dpd.forward_stage(x, stage, TABLE)
    for stage in range(dpd.STAGES):
        norm = np.linalg.norm(inverse_rounding(x, stage, delta))
        terms.append(norm * 2 ** ((dpd.STAGES - 1 - stage) / 2))
        x = dpd.inverse_stage(x, stage, TABLE)
    return sum(terms) / math.sqrt(dpd.FRAME)


# TRANSFORM

def test_twiddle_table_values():
    cos, sin = TABLE
    assert (cos[0], sin[0]) == (32767, 0)
    assert (cos[128], sin[128]) == (23170, 23170)
    assert twiddle_deviation() < 2 / 32768


@pytest.mark.parametrize("amplitude", [16383, 3000])
def test_forward_against_numpy(amplitude):
    x = random_frame(11, amplitude)
    got = as_complex(dpd.forward(x, TABLE))
    expected = np.fft.fft(as_complex(x))[dpd.BITREV] / dpd.FRAME
    bound = forward_bound(x)
    assert bound < 30
    assert np.max(np.abs(got - expected)) <= bound


@pytest.mark.parametrize("amplitude", [16383, 3000])
def test_forward_inverse_against_numpy(amplitude):
    x = random_frame(12, amplitude)
    got = as_complex(dpd.inverse(dpd.forward(x, TABLE), TABLE))
    expected = np.fft.ifft(np.fft.fft(as_complex(x)))
    rms = math.sqrt(np.mean(np.abs(got - expected) ** 2))
    bound = round_trip_rms_bound(x)
    assert bound < 400
    assert rms <= bound


def test_unity_weighting_returns_error():
    case = make_cases.workload()
    target, drive, delay, params = case
    sums = dpd.capture(drive, delay, params.avg_log2)
    error_frame = dpd.error(target, dpd.aligned(sums, delay, 0), params.norm, params.avg_log2)
    x = (error_frame[dpd.XI], error_frame[dpd.XQ])

    spectrum = dpd.forward(x, TABLE)
    weighted = dpd.weight(spectrum, UNITY)
    assert np.array_equal(weighted[0], spectrum[0]) and np.array_equal(weighted[1], spectrum[1])

    got = as_complex(dpd.transform(x, UNITY, TABLE))
    rms = math.sqrt(np.mean(np.abs(got - as_complex(x)) ** 2))
    assert rms <= round_trip_rms_bound(x)


def test_half_scale_butterfly_keeps_sign():
    target = np.zeros((4, dpd.FRAME), dtype=np.int64)
    sums = np.zeros((4, dpd.FRAME), dtype=np.int64)
    target[:, 128] = 127
    sums[:, 128] = -4 * 96
    target[:, 640] = -128
    sums[:, 640] = 4 * 96
    error_frame = dpd.error(target, sums, 0x0100, 2)
    assert list(error_frame[:, 128]) == [16383] * 4
    assert list(error_frame[:, 640]) == [-16384] * 4

    re, im = dpd.forward_stage((error_frame[dpd.XI], error_frame[dpd.XQ]), 0, TABLE)
    assert (re[257], im[257]) == (23169, 0)
    assert (re[256], im[256]) == (0, 0)

    # Without the half-scale limit the product needs 17 bits and must clamp, not wrap.
    full = np.zeros(dpd.FRAME, dtype=np.int64)
    full[128] = 32767
    full[640] = -32768
    re, im = dpd.forward_stage((full, full), 0, TABLE)
    assert (re[257], im[257]) == (32767, 0)


# CORRELATION

def loop(delay, seed=21, base=0, lags=16):
    target = make_cases.random_target(seed, 96)
    sums = dpd.capture(target << 8, delay, 2)
    return target, sums, dpd.correlate(target, sums, 2, base, lags)


def test_correlation_peak_at_planted_delay():
    target, sums, values = loop(delay=237, base=230)
    result = dpd.outcome(values, 0x40, 230, True)
    assert (result.lag, result.qualified, result.accepted, result.base) == (7, True, True, 229)


def test_acquire_finds_delay_outside_window():
    target, sums, _ = loop(delay=700)
    base, position, value = dpd.acquire(target, sums, 2, 16)
    assert (position, base) == (700, 692)
    assert dpd.peak(dpd.correlate(target, sums, 2, base, 16))[0] == 8


def test_noise_peak_with_negative_mean_is_rejected():
    values = [9000] + [-7500, 5000] * 7 + [-7500]
    assert sum(values[1:]) == -25000
    assert dpd.peak(values) == (0, 9000)
    assert 9000 * 16 * 16 > 0x40 * sum(values)
    assert not dpd.qualified(values, 0x40)

    # Every other lag negative: the mean magnitude is 2125, so 9000 clears four times it.
    assert dpd.qualified([9000] + [-25000 // 15] * 14 + [-25000 + 14 * (25000 // 15)], 0x40)


@pytest.mark.parametrize("lag, qualified, accepted, base", [
    (0, True, False, 92),
    (1, True, True, 93),
    (8, True, True, 100),
    (14, True, True, 106),
    (15, True, False, 107),
    (15, False, False, 100),
])
def test_window_outcome_table(lag, qualified, accepted, base):
    values = [100] * 16
    values[lag] = 10000 if qualified else 400
    result = dpd.outcome(values, 0x40, 100, True)
    assert (result.lag, result.qualified, result.accepted, result.base) == (lag, qualified, accepted, base)


def test_window_outcome_from_loopback():
    _, _, values = loop(delay=115, base=100)
    result = dpd.outcome(values, 0x40, 100, True)
    assert (result.lag, result.qualified, result.accepted, result.base) == (15, True, False, 107)

    _, _, values = loop(delay=140, base=100)
    result = dpd.outcome(values, 0x40, 100, True)
    assert (result.qualified, result.accepted, result.base) == (False, False, 100)

    result = dpd.outcome(dpd.correlate(*loop(delay=115, base=100)[:2], 2, 100, 16), 0x40, 100, False)
    assert (result.lag, result.accepted, result.base) == (15, False, 100)


def test_tracking_leaves_base_after_weak_peak():
    target, drive, delay, params = make_cases.noise()
    stored = [dpd.coefficients_by_position(bins) for bins in make_cases.smooth_coefficients()]
    record = dpd.run(target, drive, delay, params, stored, TABLE)
    assert params.tracking
    assert record.rejects == params.retry_limit and record.retry_limit_hit
    assert not record.iterations
    assert all(p.outcome.value > 0 and not p.outcome.qualified for p in record.passes_left)
    assert all(sum(p.values) < 0 for p in record.passes_left)
    assert [p.base for p in record.passes_left] == [0, 0, 0] and record.base == 0
    assert np.array_equal(record.drive, drive)


# UPDATE

def test_update_saturates():
    drive = np.array([32767, -32768, 1000, 1000, 32000, -32000])
    result = np.array([100, -100, -1, 3, 30000, -30000])
    got = dpd.update(drive, result, 0x2000)
    assert list(got) == [32767, -32768, 999, 1001, 32767, -32768]


def test_fullscale_case_saturates_at_both_rails():
    target, drive, delay, params = make_cases.fullscale()
    stored = [dpd.coefficients_by_position(bins) for bins in make_cases.smooth_coefficients()]
    record = dpd.run(target, drive, delay, params, stored, TABLE)
    assert len(record.iterations) == params.iterations
    before = drive
    for iteration in record.iterations:
        unclamped = before + ((iteration.result * params.gain) >> 14)
        assert np.all(unclamped[:, 300] > 32767) and np.all(iteration.drive[:, 300] == 32767)
        assert np.all(unclamped[:, 900] < -32768) and np.all(iteration.drive[:, 900] == -32768)
        before = iteration.drive


# PACKING

def test_drive_word_round_trip():
    samples = [-32768, 32767, -1, 1234]
    word = dpd.pack_drive(samples)
    assert word == 0x04D2_FFFF_7FFF_8000
    assert dpd.unpack_drive(word) == samples
    assert dpd.drive_location(0x3FE) == (2, 0xFF)


def test_capture_word_round_trip():
    sums = [-1024, 1016, -1, 0]
    word = dpd.pack_capture(sums)
    assert word == 0x0000_FFFF_03F8_FC00
    assert dpd.unpack_capture(word) == sums


def test_error_word_round_trip_and_banking():
    first, second = (16383, -16384), (-1, 7)
    word = dpd.pack_error(first, second)
    assert word == 0x0007_FFFF_C000_3FFF
    assert dpd.unpack_error(word) == (first, second)

    locations = {dpd.error_location(w) for w in range(1024)}
    assert len(locations) == 1024
    for c in range(256):
        assert dpd.error_location(c)[0] != dpd.error_location(c + 256)[0]
        assert dpd.error_location(2 * c)[0] != dpd.error_location(2 * c + 1)[0]
    assert dpd.error_location(0x200) == (0, 0x80)
    assert dpd.error_address(1, 5) == 1029


def test_target_word_round_trip():
    first, second = [-128, 127, -1, 5], [1, 2, 3, -4]
    word = dpd.pack_target_pair(first, second)
    assert word == 0xFC03_0201_05FF_7F80
    assert dpd.unpack_target_pair(word) == [first, second]

    target = make_cases.random_target(7, 96)
    pairs = dpd.target_words(target)
    assert dpd.target_macro_word(target, 9) == pairs[18] | pairs[19] << 64


def test_coefficient_and_twiddle_round_trip():
    word = dpd.pack_coefficient(-16384, 16383)
    assert word == 0x3FFF_C000
    assert dpd.unpack_coefficient(word) == (-16384, 16383)
    assert dpd.coefficient_location(1, 1) == (1, 128, 0)

    bins = make_cases.smooth_coefficients()
    stored = dpd.coefficients_by_position(bins[0])
    position = dpd.bitrev10(3)
    assert (stored[0][position], stored[1][position]) == (bins[0][0][3], bins[0][1][3])
    macro_word = dpd.coefficient_macro_word(stored, position >> 2)
    field = (macro_word >> (32 * (position & 3))) & 0xFFFF_FFFF
    assert field == dpd.coefficient_words(bins)[3]

    assert dpd.pack_twiddle(32767, 201) == 0x00C9_7FFF
    assert dpd.unpack_twiddle(dpd.twiddle_words(TABLE)[1]) == (32766, 201)


# VECTORS

@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_committed_vectors_match_model(name):
    folder = ROOT / "tests" / "cases" / name
    files, _ = make_cases.case_files(name)
    assert sorted(p.name for p in folder.iterdir()) == sorted(files)
    for file_name, text in files.items():
        assert (folder / file_name).read_text() == text, file_name
