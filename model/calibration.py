"""Calibration runs on the channel model, and the image rejection they reach."""

import argparse
import math

import numpy

import iqc_model as model


def imbalanced_tone(count, tone_bin, amplitude, gain=1.0, phase_degrees=0.0):
    """ADC samples of a tone at tone_bin / 256 of the sample rate, with Q's gain and phase off."""
    step = 2 * math.pi * tone_bin / 256
    phase = math.radians(phase_degrees)
    samples = []
    for n in range(count):
        adc_i = round(amplitude * math.cos(step * n))
        adc_q = round(amplitude * gain * math.sin(step * n + phase))
        samples.append((model.sat(adc_i, 12), model.sat(adc_q, 12)))
    return samples


def capture(outputs, sync_sample, image_taps, depth=model.DEFAULT_CAPTURE_DEPTH):
    """Corrected capture words for a tone_sync at sync_sample, or None if one is not valid."""
    start = sync_sample + 2 + model.centre_offset(image_taps)
    words = outputs[start:start + depth]
    if len(words) < depth or not all(valid for valid, _, _ in words):
        return None
    return [(out_i, out_q) for _, out_i, out_q in words]


def image_rejection(corrected, tone_bin):
    """Desired over image power in dB, from a DFT of one capture."""
    spectrum = numpy.fft.fft(numpy.array([real + 1j * imag for real, imag in corrected]))
    index = tone_bin * len(corrected) // 256
    desired = abs(spectrum[index]) ** 2
    image = max(abs(spectrum[-index]) ** 2, 1e-30)
    return 10 * math.log10(desired / image)


def calibration_run(samples, coef, tone_bin, lms_shift, image_taps, sync_sample=64,
                    depth=model.DEFAULT_CAPTURE_DEPTH):
    """One run: correct the samples with coef, capture, correlate and update b_D."""
    outputs = model.run_channel(samples, coef, image_taps=image_taps)
    corrected = capture(outputs, sync_sample, image_taps, depth)
    if corrected is None:
        raise ValueError("capture holds an output that is not valid")
    desired, image = model.correlate(corrected, tone_bin * 256, depth)
    updated = model.lms_update(coef, desired, image, lms_shift, image_taps)
    return updated, desired, image, image_rejection(corrected, tone_bin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", type=int, default=3)
    parser.add_argument("--image-taps", type=int, default=model.DEFAULT_IMAGE_TAPS)
    parser.add_argument("--lms-shift", type=int, default=12)
    parser.add_argument("--tone-bin", type=int, default=20)
    parser.add_argument("--amplitude", type=int, default=1024)
    parser.add_argument("--gain", type=float, default=1.03)
    parser.add_argument("--phase", type=float, default=2.0)
    parser.add_argument("--depth", type=int, default=model.DEFAULT_CAPTURE_DEPTH,
                        choices=model.CAPTURE_DEPTHS)
    arguments = parser.parse_args()

    samples = imbalanced_tone(2 * arguments.depth, arguments.tone_bin, arguments.amplitude,
                              arguments.gain, arguments.phase)
    coef = model.CoefSet()
    centre = model.centre_offset(arguments.image_taps)
    print(f"tone bin {arguments.tone_bin} (TONE_INC 0x{arguments.tone_bin * 256:04X}), "
          f"amplitude {arguments.amplitude}, Q gain {arguments.gain}, "
          f"Q phase {arguments.phase} degrees, LMS_SHIFT {arguments.lms_shift}, "
          f"IMAGE_TAPS {arguments.image_taps}, capture depth {arguments.depth}")
    print(f"{'run':>5}  {'b_D in use':>14}  {'D':>16}  {'I':>14}  {'rejection dB':>12}")
    for run in range(arguments.runs + 1):
        tap = coef.taps[centre]
        coef_next, desired, image, rejection = calibration_run(
            samples, coef, arguments.tone_bin, arguments.lms_shift, arguments.image_taps,
            depth=arguments.depth)
        label = str(run + 1) if run < arguments.runs else "after"
        print(f"{label:>5}  {str(tap):>14}  {str(desired):>16}  {str(image):>14}  {rejection:12.1f}")
        coef = coef_next


if __name__ == "__main__":
    main()
