#!/usr/bin/env python3
"""Build the cfr_stage unit bench, generate vectors from the model and run them."""

import argparse
import math
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import cfr  # noqa: E402
from cfr import CfrStage, LATENCY  # noqa: E402

GENERATORS = 2
WIDE_GENERATORS = (1, 3)
TAIL = 64
SOURCES = [
    "rtl/recip_sqrt_table.sv",
    "rtl/recip_sqrt.sv",
    "rtl/cfr_multiply.sv",
    "rtl/cfr_magnitude.sv",
    "rtl/carry_save_compressor.sv",
    "rtl/pulse_generator.sv",
    "rtl/cfr_stage.sv",
]
HANN = [round(32768 * 0.5 * (1 - math.cos(math.pi * (k + 1) / 17))) for k in range(17)]


def clamp(value):
    return max(-32768, min(32767, int(value)))


def noise(rng, count, sigma):
    return [(clamp(rng.gauss(0, sigma)), clamp(rng.gauss(0, sigma))) for _ in range(count)]


def burst(rng, samples, centre, magnitude):
    angle = rng.uniform(0, 2 * math.pi)
    for offset, scale in ((-1, 0.6), (0, 1.0), (1, 0.7)):
        samples[centre + offset] = (clamp(magnitude * scale * math.cos(angle)),
                                    clamp(magnitude * scale * math.sin(angle)))


def case_peaks(rng):
    samples = noise(rng, 3000, 5000)
    centre = 20
    while centre < len(samples) - 20:
        burst(rng, samples, centre, rng.uniform(20000, 46341))
        centre += rng.randint(12, 120)
    samples[1500] = (-32768, -32768)
    return samples, 14000, HANN


def case_exhaustion(rng):
    samples = noise(rng, 1500, 2000)
    for centre in range(10, len(samples) - 10, 6):
        burst(rng, samples, centre, rng.uniform(12000, 40000))
    window = [rng.randint(0, 65535) for _ in range(17)]
    return samples, 8000, window


def case_passthrough(rng):
    samples = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(1000)]
    samples[100:104] = [(-32768, -32768), (32767, 32767), (-32768, 32767), (0, -32768)]
    return samples, 0xFFFF, HANN


def case_edges(rng):
    samples = [(0, 0)] * 400
    spike = (12000, -9000)

    # reuse on the last tap, then one cycle too early
    for centre in (100, 103, 133, 135, 138, 168):
        samples[centre] = spike

    # equal powers, the later sample is the peak
    samples[220] = (15000, 0)
    samples[221] = (0, -15000)
    samples[240:243] = [(15000, 0)] * 3

    # power equal to A^2 is not a peak, one more is and rounds A/|u| above 1.0
    samples[280] = (8249, 0)
    samples[300] = (8249, 1)
    samples[320] = (8260, -40)
    samples[340] = (rng.randint(-32768, -30000), -32768)
    return samples, 8249, HANN


def case_zero_threshold(rng):
    return noise(rng, 1000, 3000), 0, HANN


def case_wide_window(rng):
    samples = noise(rng, 3000, 6000)
    centre = 20
    while centre < len(samples) - 20:
        burst(rng, samples, centre, rng.uniform(16000, 46341))
        centre += rng.randint(6, 40)
    window = [rng.randint(32768, 65535) for _ in range(17)]
    for k in rng.sample(range(17), 5):
        window[k] = 0xFFFF
    return samples, rng.randint(4000, 14000), window


CASES = {
    "peaks": case_peaks,
    "exhaustion": case_exhaustion,
    "passthrough": case_passthrough,
    "edges": case_edges,
    "zero_threshold": case_zero_threshold,
}

WIDE_CASES = {
    "wide_window": case_wide_window,
}


def unsaturated(generators, threshold, window, samples):
    """Model outputs with the final saturation taken out."""
    saturate = cfr.saturate16
    cfr.saturate16 = lambda value: value
    try:
        return CfrStage(generators, threshold, window).process(samples)[0]
    finally:
        cfr.saturate16 = saturate


def saturation_misses(generators, threshold, window, samples, outputs):
    """Ways in which the model breaks output = saturate(delayed sample - pulses)."""
    raw = [value for pair in unsaturated(generators, threshold, window, samples) for value in pair]
    misses = []
    if [value for pair in outputs for value in pair] != [clamp(value) for value in raw]:
        misses.append("model output is not the saturated difference")
    if not any(value > 32767 for value in raw) or not any(value < -32768 for value in raw):
        misses.append("stream does not saturate both ways")

    # pulse sums past 17 bits are what a short compressor sum wraps
    if not any(abs(value) >= 1 << 16 for value in raw):
        misses.append("no difference reaches 2^16")
    return misses


def write_case(directory, name, samples, threshold, window, generators=GENERATORS):
    samples = samples + [(0, 0)] * TAIL
    outputs, drops = CfrStage(generators, threshold, window).process(samples)
    peaks = len(CfrStage(generators, threshold, window).peaks(samples))

    # each case must exercise what its name says
    if name == "passthrough":
        assert outputs == samples and not any(drops)
    elif name == "exhaustion":
        assert sum(drops) > 0
    elif name == "wide_window":
        assert peaks > 0
        misses = saturation_misses(generators, threshold, window, samples, outputs)
        if misses:
            raise SystemExit(f"FAIL {name}, generators {generators}: " + ", ".join(misses))
    else:
        assert peaks > 0

    settings = [threshold] + list(window) + [len(samples)]
    (directory / f"{name}.settings").write_text("".join(f"{value:04x}\n" for value in settings))
    with open(directory / f"{name}.vectors", "w") as vectors:
        for (i, q), (out_i, out_q), drop in zip(samples, outputs, drops):
            vectors.write(f"{i & 0xFFFF:04x}{q & 0xFFFF:04x}{out_i & 0xFFFF:04x}{out_q & 0xFFFF:04x}{drop:x}\n")
    return peaks, sum(drops)


def build(directory, generators=GENERATORS):
    command = [
        "verilator", "--binary", "--timing", "-j", "2",
        "--x-assign", "unique", "--x-initial", "unique",
        "-Mdir", str(directory / "obj"), "-o", "cfr_bench",
        "--top-module", "cfr_bench", f"-GGENERATORS={generators}",
        *[str(ROOT / source) for source in SOURCES],
        str(Path(__file__).resolve().parent / "cfr_bench.sv"),
    ]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return directory / "obj" / "cfr_bench"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--directory", type=Path, default=ROOT / "build" / "cfr" / "unit")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.directory.mkdir(parents=True, exist_ok=True)

    total = 0
    failed = 0
    runs = [(GENERATORS, {**CASES, **WIDE_CASES})] + [(count, WIDE_CASES) for count in WIDE_GENERATORS]
    for generators, cases in runs:
        directory = arguments.directory if generators == GENERATORS else arguments.directory / f"generators{generators}"
        directory.mkdir(parents=True, exist_ok=True)
        binary = build(directory, generators)
        run_failed = 0
        for name, make in cases.items():
            suffix = "" if name in CASES else f"-{generators}"
            rng = random.Random(f"{arguments.seed}-{name}{suffix}")
            peaks, drops = write_case(directory, name, *make(rng), generators)
            run = subprocess.run(
                [str(binary),
                 f"+settings={directory / (name + '.settings')}",
                 f"+vectors={directory / (name + '.vectors')}",
                 "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                capture_output=True, text=True)
            passed = run.returncode == 0 and "PASS" in run.stdout
            run_failed += not passed
            print(f"{name:16} {'pass' if passed else 'FAIL'}  peaks {peaks:5}  dropped {drops:5}")
            if not passed:
                print(run.stdout + run.stderr)
        print(f"latency {LATENCY}, generators {generators}, {len(cases) - run_failed} of {len(cases)} cases passed")
        total += len(cases)
        failed += run_failed
    print(f"{'FAIL' if failed else 'PASS'} cfr_stage: {total - failed} of {total} cases passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
