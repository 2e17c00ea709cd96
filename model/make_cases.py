#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dpd_model as dpd  # noqa: E402

CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"


# CASE DATA

class Sequence:
    """64-bit LCG, so the vectors do not depend on the numpy version."""

    def __init__(self, seed):
        self.state = seed

    def next(self):
        self.state = (self.state * 6364136223846793005 + 1442695040888963407) & ((1 << 64) - 1)
        return self.state >> 33

    def integers(self, low, high, count):
        span = high - low + 1
        return np.array([low + self.next() % span for _ in range(count)], dtype=np.int64)


def random_target(seed, amplitude):
    sequence = Sequence(seed)
    return sequence.integers(-amplitude, amplitude, dpd.TRIBUTARIES * dpd.FRAME).reshape(dpd.TRIBUTARIES, dpd.FRAME)


def smooth_target(seed, amplitude):
    # Circular 3-tap moving average, so the lag beside the delay correlates strongly.
    raw = random_target(seed, 127)
    total = sum(np.roll(raw, shift, axis=1) for shift in range(-1, 2))
    scale = np.max(np.abs(total))
    return (total * amplitude) // scale


def smooth_coefficients():
    bins = []
    for depth, phase in ((0.25, 0.20), (0.15, -0.15)):
        re = np.zeros(dpd.FRAME, dtype=np.int64)
        im = np.zeros(dpd.FRAME, dtype=np.int64)
        for b in range(dpd.FRAME):
            angle = 2 * math.pi * b / dpd.FRAME
            gain = 1.0 - depth + depth * math.cos(angle)
            turn = phase * math.sin(angle)
            re[b] = int(math.floor(16384 * gain * math.cos(turn) + 0.5))
            im[b] = int(math.floor(16384 * gain * math.sin(turn) + 0.5))
        bins.append((re, im))
    return bins


# CASES

# The correlator size of the synthesized block.
LAGS = 8


def workload():
    target = random_target(1, 96)
    params = dpd.Params(lags=LAGS, iterations=3, avg_log2=2, window_base=0, gain=0x2000, norm=0x0100,
                        acquire=True)
    return target, target << 8, 437, params


def fullscale():
    # Half-scale error of equal I and Q at n = 128 and its butterfly partner n = 640, which
    # meet W^128 in forward stage 0. Samples 300 and 900 sit at the positive and the negative
    # rail with error left over in the same direction, so the update saturates at both.
    target = random_target(2, 96)
    target[:, 128] = 127
    target[:, 640] = -128
    target[:, 300] = 127
    target[:, 900] = -128
    drive = target << 8
    drive[:, 128] = -32768
    drive[:, 640] = 32767
    drive[:, 300] = 32767
    drive[:, 900] = -32768
    params = dpd.Params(lags=LAGS, iterations=2, avg_log2=2, window_base=0, gain=0x4000, norm=0x0100)
    return target, drive, LAGS // 2, params


def edge():
    target = random_target(3, 96)
    params = dpd.Params(lags=LAGS, iterations=1, avg_log2=2, window_base=100, gain=0x2000, norm=0x0100)
    return target, target << 8, 100 + LAGS - 1, params


def outside():
    target = smooth_target(4, 96)
    # The smoothed peak is three lags wide, which holds its ratio to the mean
    # magnitude of eight lags near 3, so this case runs at a ratio of 2.0.
    params = dpd.Params(lags=LAGS, iterations=1, avg_log2=1, window_base=100, peak_ratio=0x20,
                        gain=0x2000, norm=0x0100)
    return target, target << 8, 100 + LAGS, params


def noise():
    # The capture carries a negative offset against a target with a positive mean, so the
    # sums of a window far from the delay are noise with a negative signed mean.
    target = random_target(5, 60) + 6
    drive = (target - 8) << 8
    params = dpd.Params(lags=LAGS, iterations=1, avg_log2=2, window_base=0, gain=0x2000, norm=0x0100,
                        retry_limit=3)
    return target, drive, 600, params


CASES = {
    "workload": workload,
    "fullscale": fullscale,
    "edge": edge,
    "outside": outside,
    "noise": noise,
}


# FILES

def hex_lines(words, digits):
    return "".join(f"{word:0{digits}x}\n" for word in words)


def params_text(params, delay):
    command = 0x3 if params.acquire else 0x1
    lines = [
        ("LAGS", params.lags),
        ("ITERATIONS", params.iterations),
        ("AVG_LOG2", params.avg_log2),
        ("WINDOW_BASE", params.window_base),
        ("PEAK_RATIO", params.peak_ratio),
        ("GAIN", params.gain),
        ("NORM", params.norm),
        ("CONTROL", int(params.tracking)),
        ("RETRY_LIMIT", params.retry_limit),
        ("COMMAND", command),
        ("LOOP_DELAY", delay),
    ]
    return "".join(f"{name} {value}\n" for name, value in lines)


def result_text(record):
    last = record.iterations[-1].passes[-1] if not record.passes_left else record.passes_left[-1]
    lines = [
        ("ITER_DONE", len(record.iterations)),
        ("REJECTS", record.rejects),
        ("RETRY_LIMIT_HIT", int(record.retry_limit_hit)),
        ("ACQUIRE_POSITION", -1 if record.acquired_position is None else record.acquired_position),
        ("WORK_BASE", record.base),
        ("PEAK_LAG", last.outcome.lag),
        ("PEAK_QUALIFIED", int(last.outcome.qualified)),
        ("PEAK_ACCEPTED", int(last.outcome.accepted)),
        ("PEAK_VALUE", last.outcome.value),
    ]
    return "".join(f"{name} {value}\n" for name, value in lines), last


def case_files(name):
    target, drive, delay, params = CASES[name]()
    coefficients = smooth_coefficients()
    stored = [dpd.coefficients_by_position(bins) for bins in coefficients]
    table = dpd.twiddle_table()
    record = dpd.run(target, drive, delay, params, stored, table)

    files = {
        "params.txt": params_text(params, delay),
        "target.hex": hex_lines(dpd.target_words(target), 16),
        "drive0.hex": hex_lines(dpd.drive_words(drive), 16),
        "coef.hex": hex_lines(dpd.coefficient_words(coefficients), 8),
        "twiddle.hex": hex_lines(dpd.twiddle_words(table), 8),
    }
    if record.iterations:
        files["aligned1.hex"] = hex_lines(dpd.drive_words(record.iterations[0].aligned), 16)
    for number, iteration in enumerate(record.iterations, start=1):
        files[f"drive{number}.hex"] = hex_lines(dpd.drive_words(iteration.drive), 16)
    summary, last = result_text(record)
    files["result.txt"] = summary
    files["corr.hex"] = hex_lines([dpd.to_unsigned(v, 32) for v in last.values], 8)
    return files, record


def write_case(name, root):
    files, record = case_files(name)
    folder = Path(root) / name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        if stale.name not in files:
            stale.unlink()
    for file_name, text in files.items():
        (folder / file_name).write_text(text)
    return record


def describe(name, record):
    print(f"{name}:")
    if record.acquired_position is not None:
        print(f"  acquire position {record.acquired_position} value {record.acquired_value}"
              f" working base {record.acquired_base}")
    passes = [p for iteration in record.iterations for p in iteration.passes] + record.passes_left
    for p in passes:
        o = p.outcome
        print(f"  pass base {p.base} lag {o.lag} value {o.value} qualified {int(o.qualified)}"
              f" accepted {int(o.accepted)} next base {o.base}")
    print(f"  iterations {len(record.iterations)} rejects {record.rejects}"
          f" retry limit {int(record.retry_limit_hit)}")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors.")
    parser.add_argument("--out", default=str(CASES_DIR))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        describe(name, write_case(name, args.out))


if __name__ == "__main__":
    main()
