"""Write the channel test vectors of tests/cases from the model."""

import argparse
import filecmp
import math
import pathlib
import random
import sys
import tempfile

import iqc_model as model

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent


def clip(value):
    return model.sat(round(value), 12)


def tone(count, cycles_per_sample, amplitude, phase=0.0):
    step = 2 * math.pi * cycles_per_sample
    return [amplitude * math.cos(step * n + phase) for n in range(count)]


def add(*signals):
    return [sum(values) for values in zip(*signals)]


def noise(generator, count, deviation):
    return [generator.gauss(0.0, deviation) for _ in range(count)]


def steps(count, period, level):
    return [level if (n // period) % 2 else -level for n in range(count)]


def peaked(count):
    # Two full-scale samples between two at the opposite rail make the cubic overshoot
    pattern = [-2048, 2047, 2047, -2048]
    return [pattern[n % 4] for n in range(count)]


def pair(real, imag):
    return [(clip(i), clip(q)) for i, q in zip(real, imag)]


# Cases

def case_identity(generator):
    coef = model.CoefSet(a=(16384, 0), mu=0)
    count = 300
    real = add(tone(count, 0.031, 900), noise(generator, count, 300))
    imag = add(tone(count, 0.031, 900, -math.pi / 2), noise(generator, count, 300))
    samples = pair(real, imag)
    samples[100:110] = [(2047, -2048)] * 5 + [(-2048, 2047)] * 5
    samples[200:203] = [(1, -1), (0, 0), (-1, 1)]
    return coef, False, 0, samples


def case_mix(generator):
    taps = [(-410, 260), (820, -330), (-1350, 940), (560, 710), (-230, -480), (1111, -999)]
    coef = model.CoefSet(a=(16712, 492), mu=9830, taps=taps, spare=0x5A5A)
    count = 1500

    # Tones, noise and a DC offset
    real = add(tone(count, 0.0137, 700), tone(count, 0.173, 300, 0.4),
               noise(generator, count, 120), [250] * count)
    imag = add(tone(count, 0.0137, 760, -1.45), tone(count, 0.173, 280, -1.2),
               noise(generator, count, 120), [-180] * count)

    # Steps, then full-scale and saturating stretches
    real[400:600] = add(steps(200, 23, 1500), [250] * 200)
    imag[400:600] = add(steps(200, 17, -1300), [-180] * 200)
    real[700:800] = tone(100, 0.09, 2600)
    imag[700:800] = tone(100, 0.09, 2600, -1.6)
    real[850:900] = peaked(50)
    imag[850:900] = peaked(50)[2:] + [-2048, 2047]
    real[950:1000] = [2047] * 25 + [-2048] * 25
    imag[950:1000] = [-2048] * 25 + [2047] * 25
    return coef, True, 4, pair(real, imag)


def case_skew(generator, mu):
    coef = model.CoefSet(a=(16384, 0), mu=mu)
    count = 600
    real = add(tone(count, 0.047, 1100), tone(count, 0.21, 400, 1.0), noise(generator, count, 80))
    imag = add(tone(count, 0.047, 1100, -math.pi / 2), tone(count, 0.21, 400, -0.57),
               noise(generator, count, 80))
    real[300:400] = steps(100, 11, 1900)
    imag[300:400] = steps(100, 7, 1900)
    real[450:500] = peaked(50)
    imag[450:500] = peaked(50)
    return coef, False, 0, pair(real, imag)


CASES = {
    "chan_identity": (1, case_identity),
    "chan_mix": (2, case_mix),
    "chan_skew_pos": (3, lambda generator: case_skew(generator, 29491)),
    "chan_skew_neg": (4, lambda generator: case_skew(generator, -32768)),
}


# Files

def write_case(directory, name, coef, dc_enable, dc_shift, samples, image_taps):
    outputs = model.run_channel(samples, coef, image_taps=image_taps,
                                dc_enable=dc_enable, dc_shift=dc_shift)
    lines = {
        "coef": [f"{word:016X}" for word in coef.to_words()],
        "cfg": [f"{int(dc_enable) | dc_shift << 4:02X}"],
        "in": [f"{model.to_unsigned(i, 12) << 12 | model.to_unsigned(q, 12):06X}"
               for i, q in samples],
        "out": [f"{int(valid) << 28 | model.to_unsigned(i, 14) << 14 | model.to_unsigned(q, 14):08X}"
                for valid, i, q in outputs],
    }
    for kind, text in lines.items():
        (directory / f"{name}.{kind}.hex").write_text("\n".join(text) + "\n")


def generate(directory, image_taps):
    directory.mkdir(parents=True, exist_ok=True)
    for name, (seed, build) in CASES.items():
        coef, dc_enable, dc_shift, samples = build(random.Random(seed))
        write_case(directory, name, coef, dc_enable, dc_shift, samples, image_taps)


def check(directory, image_taps, scratch):
    """Regenerate into scratch and compare with the committed files."""
    scratch.mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=scratch) as fresh:
        generate(pathlib.Path(fresh), image_taps)
        names = sorted(path.name for path in pathlib.Path(fresh).iterdir())
        _, different, errors = filecmp.cmpfiles(directory, fresh, names, shallow=False)
    for name in different + errors:
        print(f"{directory / name} differs from the model or is missing", file=sys.stderr)
    return not (different or errors)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--image-taps", type=int, default=model.DEFAULT_IMAGE_TAPS)
    parser.add_argument("--check", type=pathlib.Path, metavar="SCRATCH",
                        help="compare the files in --out with a fresh run in SCRATCH")
    arguments = parser.parse_args()

    if arguments.check:
        if not check(arguments.out, arguments.image_taps, arguments.check):
            sys.exit(1)
        print(f"{len(CASES)} cases in {arguments.out} match the model")
        return
    generate(arguments.out, arguments.image_taps)


if __name__ == "__main__":
    main()
