"""Tests of the channel and calibration model against identities of the specification."""

import random
import unittest
from fractions import Fraction

import calibration
import iqc_model as model

UNITY = (16384, 0)


def random_samples(count, seed, limit=2047):
    generator = random.Random(seed)
    return [(generator.randint(-limit - 1, limit), generator.randint(-limit - 1, limit))
            for _ in range(count)]


def random_set(seed):
    generator = random.Random(seed)

    def part(limit):
        return generator.randint(-limit, limit)

    return model.CoefSet(a=(16384 + part(2000), part(2000)), mu=part(30000),
                         taps=[(part(1500), part(1500)) for _ in range(model.MAX_IMAGE_TAPS)])


class Arithmetic(unittest.TestCase):
    def test_rounding_halves_go_up(self):
        self.assertEqual(model.rnd(3, 1), 2)
        self.assertEqual(model.rnd(-3, 1), -1)
        self.assertEqual(model.rnd(-5, 2), -1)
        self.assertEqual(model.rnd(-6, 2), -1)
        self.assertEqual(model.rnd(-7, 2), -2)
        self.assertEqual(model.rnd(7, 0), 7)

    def test_saturation(self):
        self.assertEqual(model.sat(40000, 16), 32767)
        self.assertEqual(model.sat(-40000, 16), -32768)
        self.assertEqual(model.sat(-8192, 14), -8192)
        self.assertEqual(model.sat(8192, 14), 8191)

    def test_symmetric_saturation(self):
        for value, expected in ((-8193, -8191), (-8192, -8191), (-8191, -8191), (0, 0),
                                (8191, 8191), (8192, 8191), (-40000, -8191)):
            self.assertEqual(model.sat_symmetric(value, 14), expected, value)

    def test_output_rounding_bounds(self):
        # Halves go up, so -8191.5 rounds to -8191 and anything below it to -8192 or less
        self.assertEqual(model.round_output(-8191 * 65536 - 32768), -8191)
        self.assertEqual(model.round_output(-8191 * 65536 - 32769), -8191)
        self.assertEqual(model.round_output(-8192 * 65536), -8191)
        self.assertEqual(model.round_output(-8193 * 65536), -8191)
        self.assertEqual(model.round_output(8191 * 65536 + 32767), 8191)
        self.assertEqual(model.round_output(8191 * 65536 + 32768), 8191)
        self.assertEqual(model.round_output(-8190 * 65536), -8190)

    def test_mu_over_six(self):
        self.assertEqual(model.mu_over_six(0), 0)
        self.assertEqual(model.mu_over_six(32767), 21845)
        self.assertEqual(model.mu_over_six(-32768), -21845)
        self.assertEqual(model.mu_over_six(3), 2)


class Words(unittest.TestCase):
    def test_layout(self):
        coef = model.CoefSet(a=(0x1234, -2), mu=-32768,
                             taps=[(1, 2), (3, 4), (5, 6), (7, 8), (9, 10), (-1, 11)],
                             spare=0xBEEF)
        words = coef.to_words()
        self.assertEqual(words[0], 0xBEEF_8000_FFFE_1234)
        self.assertEqual(words[1], 0x0004_0003_0002_0001)
        self.assertEqual(words[2], 0x0008_0007_0006_0005)
        self.assertEqual(words[3], 0x000B_FFFF_000A_0009)

    def test_round_trip(self):
        for seed in range(20):
            coef = random_set(seed)
            coef.spare = seed * 977
            self.assertEqual(model.CoefSet.from_words(coef.to_words()), coef)

    def test_field_range(self):
        with self.assertRaises(ValueError):
            model.CoefSet(mu=32768)

    def test_capture_words(self):
        self.assertEqual(model.pack_raw_word(-1, 5, True), 0x8005_0FFF)
        word = model.pack_corrected_word(-8192, 8191, True)
        self.assertEqual(word, 0x9FFF_2000)
        self.assertEqual(model.unpack_corrected_word(word), (-8192, 8191, True))


class Farrow(unittest.TestCase):
    def test_zero_mu_gives_centre_sample(self):
        generator = random.Random(3)
        for _ in range(2000):
            points = [generator.randint(-32768, 32767) for _ in range(4)]
            y = model.farrow(*points, 0, 0)[0]
            self.assertEqual(y, points[1])

    def test_cubic_is_exact_within_rounding(self):
        # Twelve-bit cubic in n, so the Lagrange fit is exact before rounding
        def adc(n):
            m = n - 12
            return m ** 3 - 100 * m + 50

        for mu in (8192, 16384, -12288, 29491, -32768, 1):
            mu6 = model.mu_over_six(mu)
            for n in range(3, 25):
                points = [adc(n - 3 + k) << 4 for k in range(4)]
                y = model.farrow(*points, mu, mu6)[0]
                t = Fraction(n - 2) + Fraction(mu, 32768)
                m = t - 12
                exact = 16 * (m ** 3 - 100 * m + 50)
                self.assertLessEqual(abs(y - exact), 16, f"mu {mu}, n {n}")

    def test_positive_mu_reads_a_newer_sample(self):
        points = [0, 0, 16000, 16000]
        y = model.farrow(*points, 16384, model.mu_over_six(16384))[0]
        self.assertGreater(y, 0)
        y = model.farrow(*points, -16384, model.mu_over_six(-16384))[0]
        self.assertLess(y, 0)

    def test_overshoot_saturates(self):
        high = 32752
        low = -32768
        mu = 16384
        self.assertEqual(model.farrow(low, high, high, low, mu, model.mu_over_six(mu))[0], 32767)
        self.assertEqual(model.farrow(high, low, low, high, mu, model.mu_over_six(mu))[0], -32768)


class ChannelIdentities(unittest.TestCase):
    def test_identity_set_gives_rounded_input(self):
        samples = random_samples(200, seed=1)
        for taps in range(2, 7):
            delay = 2 + model.centre_offset(taps)
            outputs = model.run_channel(samples, model.CoefSet(a=UNITY), image_taps=taps)
            for n, (valid, out_i, out_q) in enumerate(outputs):
                self.assertTrue(valid)
                source = samples[n - delay] if n >= delay else (0, 0)
                self.assertEqual((out_i, out_q), (source[0] * 4, source[1] * 4))

    def test_zero_mu_keeps_q_exactly(self):
        samples = random_samples(100, seed=2)
        channel = model.Channel()
        coef = model.CoefSet(a=(12345, -2345), mu=0,
                             taps=[(100, -200)] * model.MAX_IMAGE_TAPS)
        for n, (adc_i, adc_q) in enumerate(samples):
            trace = channel.step(adc_i, adc_q, coef)[3]
            expected = samples[n - 2][1] << 4 if n >= 2 else 0
            self.assertEqual(trace["z"][1], expected)

    def test_impulse_latency(self):
        for taps in range(2, 7):
            centre = model.centre_offset(taps)
            for tap in range(-1, taps):
                samples = [(0, 0)] * 40
                samples[10] = (1000, -700)
                if tap < 0:
                    coef = model.CoefSet(a=UNITY)
                    expected = (4000, -2800)
                    delay = 2 + centre
                else:
                    image_taps = [(0, 0)] * model.MAX_IMAGE_TAPS
                    image_taps[tap] = UNITY
                    coef = model.CoefSet(a=(0, 0), taps=image_taps)
                    expected = (4000, 2800)
                    delay = 2 + tap
                outputs = model.run_channel(samples, coef, image_taps=taps)
                nonzero = [n for n, output in enumerate(outputs) if output[1:] != (0, 0)]
                self.assertEqual(nonzero, [10 + delay], f"taps {taps}, tap {tap}")
                self.assertEqual(outputs[10 + delay][1:], expected)
        self.assertEqual(model.port_latency(5), 22)
        self.assertEqual(model.port_latency(6), 22)
        self.assertEqual(model.port_latency(2), 20)

    def test_full_scale_and_saturation(self):
        # A full-scale -2048 at a = 1.0 rounds to exactly -8192, which leaves as -8191
        samples = [(-2048, 2047)] * 12 + [(2047, -2048)] * 12
        outputs = model.run_channel(samples, model.CoefSet(a=UNITY))
        self.assertEqual(outputs[11][1:], (-8191, 8188))
        self.assertEqual(outputs[23][1:], (8188, -8191))

        outputs = model.run_channel(samples, model.CoefSet(a=(24576, 0)))
        self.assertEqual(outputs[11][1:], (-8191, 8191))
        self.assertEqual(outputs[23][1:], (8191, -8191))

        outputs = model.run_channel(samples, model.CoefSet(a=(-16384, 0)))
        self.assertEqual(outputs[11][1:], (8191, -8188))

    def test_symmetric_range_at_the_edges(self):
        # With a = 1.0, mu = 0 and tap D + 1 = (8, 0), output I is 4 * i + i_before / 512 and
        # output Q is 4 * q - q_before / 512, where i and q are the centre sample's ADC codes
        # and i_before and q_before those of the sample before it.
        cases = [
            # (sample before, centre sample), rounded I and Q, output I and Q
            (((0, 0), (-2048, -2048)), (-8192, -8192), (-8191, -8191)),
            (((-512, 512), (-2048, -2048)), (-8193, -8193), (-8191, -8191)),
            (((512, -512), (-2048, -2048)), (-8191, -8191), (-8191, -8191)),
            (((1536, -1536), (2047, 2047)), (8191, 8191), (8191, 8191)),
            (((-512, 0), (-2048, -2047)), (-8193, -8188), (-8191, -8188)),
        ]
        for taps in (2, 5):
            centre = model.centre_offset(taps)
            image = [(0, 0)] * model.MAX_IMAGE_TAPS
            image[centre + 1] = (8, 0)
            coef = model.CoefSet(a=UNITY, taps=image)
            samples = [(0, 0)] * 4
            for (before, sample), _, _ in cases:
                samples += [before, sample, (0, 0), (0, 0)]
            samples += [(0, 0)] * 4
            channel = model.Channel(image_taps=taps)
            results = [channel.step(i, q, coef) for i, q in samples]
            for index, (_, rounded, expected) in enumerate(cases):
                n = 4 + 4 * index + 1 + 2 + centre
                valid, out_i, out_q, trace = results[n]
                self.assertEqual(tuple(model.rnd(part, 16) for part in trace["w"]), rounded,
                                 f"taps {taps}, case {index}")
                self.assertEqual((valid, out_i, out_q), (True,) + expected, f"taps {taps}, case {index}")


class DcRemoval(unittest.TestCase):
    def test_constant_settles_to_zero(self):
        stage = model.DcRemoval(enable=True, shift=4)
        outputs = [stage.step(300) for _ in range(600)]
        self.assertEqual(outputs[0], 300 << 4)
        self.assertTrue(all(abs(value) <= 16 for value in outputs[-50:]))
        self.assertEqual(stage.accumulator >> 4, 300 << 4)

    def test_disabled_passes_and_clears(self):
        stage = model.DcRemoval(enable=True, shift=2)
        stage.step(500)
        stage.enable = False
        self.assertEqual(stage.step(-7), -112)
        self.assertEqual(stage.accumulator, 0)

    def test_invalid_samples_hold_accumulator(self):
        stage = model.DcRemoval(enable=True, shift=3)
        stage.step(100)
        held = stage.accumulator
        stage.step(-900, valid=False)
        self.assertEqual(stage.accumulator, held)

    def test_step_saturates(self):
        stage = model.DcRemoval(enable=True, shift=0)
        stage.step(-2048)
        self.assertEqual(stage.step(2047), 32767)
        self.assertEqual(stage.step(-2048), -32768)


class SetsAndTags(unittest.TestCase):
    def test_tags_rotate_through_free_sets(self):
        first = model.CoefSet(mu=100)
        second = model.CoefSet(mu=200)
        third = model.CoefSet(mu=300)
        tags, sets, applied = model.schedule_sets(60, model.CoefSet(), [(20, first), (27, second), (45, third)])
        self.assertEqual(tags[19:21], [0, 1])
        self.assertEqual(tags[27], 2)
        self.assertEqual(tags[45], 0)
        self.assertIs(sets[30], second)
        self.assertEqual([swap.sample for swap in applied], [20, 27, 45])

    def test_third_swap_waits_for_a_free_set(self):
        tags, _, applied = model.schedule_sets(
            60, model.CoefSet(), [(20, model.CoefSet()), (24, model.CoefSet()), (28, model.CoefSet())])
        self.assertEqual([swap.sample for swap in applied], [20, 24, 32])
        self.assertEqual(tags[31:33], [2, 0])

    def test_mixed_window_after_swap(self):
        taps = 5
        samples = random_samples(80, seed=5, limit=1500)
        old = random_set(11)
        new = random_set(12)
        swap = 40
        outputs = model.run_channel(samples, old, [(swap, new)], image_taps=taps)

        # Rebuild z with each sample's own mu, then the FIR with the newest sample's set
        history = [0, 0, 0]
        z = []
        for n, (adc_i, adc_q) in enumerate(samples):
            coef = new if n >= swap else old
            q_now = adc_q << 4
            y = model.farrow(history[2], history[1], history[0], q_now, coef.mu, coef.mu6)[0]
            z.append((samples[n - 2][0] << 4 if n >= 2 else 0, y))
            history = [q_now] + history[:2]
        for n in range(len(samples)):
            coef = new if n >= swap else old
            window = [z[n - k] if n >= k else (0, 0) for k in range(taps)]
            w = model.widely_linear(window, coef, taps)
            expected = (model.round_output(w[0]), model.round_output(w[1]))
            self.assertEqual(outputs[n][1:], expected, f"output {n}")

        # Outputs from swap + N - 1 on match a run that had the new set throughout
        whole = model.run_channel(samples, new, image_taps=taps)
        self.assertEqual(outputs[swap + taps - 1:], whole[swap + taps - 1:])
        self.assertNotEqual(outputs[swap + taps - 2], whole[swap + taps - 2])


class OutputValid(unittest.TestCase):
    def test_first_valid_after_enable_swap(self):
        for taps in (2, 5, 6):
            samples = random_samples(60, seed=taps)
            swap = model.Swap(10, model.CoefSet(a=UNITY), enable=True)
            valid_in = [n >= 3 for n in range(60)]
            outputs = model.run_channel(samples, model.CoefSet(), [swap], image_taps=taps,
                                        valid_in=valid_in, primed=False)
            first = [n for n, output in enumerate(outputs) if output[0]][0]
            self.assertEqual(first, 10 + taps + 2)
            self.assertTrue(all(output[0] for output in outputs[first:]))
            self.assertTrue(all(output[1:] == (0, 0) for output in outputs[:first]))

    def test_disable_needs_next_enable_swap(self):
        taps = 5
        samples = random_samples(60, seed=8)
        valid_in = [n != 30 for n in range(60)]
        outputs = model.run_channel(samples, model.CoefSet(a=UNITY), image_taps=taps,
                                    valid_in=valid_in)
        invalid = [n for n, output in enumerate(outputs) if not output[0]]
        self.assertEqual(invalid, list(range(30, 60)))

        swap = model.Swap(sample=35, coef=model.CoefSet(a=UNITY), enable=True)
        outputs = model.run_channel(samples, model.CoefSet(a=UNITY), [swap], image_taps=taps,
                                    valid_in=valid_in)
        invalid = [n for n, output in enumerate(outputs) if not output[0]]
        self.assertEqual(invalid, list(range(30, 35 + taps + 2)))


class Nco(unittest.TestCase):
    def test_table(self):
        self.assertEqual(len(model.QUARTER_WAVE), 65)
        self.assertEqual(model.QUARTER_WAVE[0], 0)
        self.assertEqual(model.QUARTER_WAVE[32], 1447)
        self.assertEqual(model.QUARTER_WAVE[64], 2047)
        self.assertEqual(model.QUARTER_WAVE[9], 449)
        self.assertTrue(all(a < b for a, b in zip(model.QUARTER_WAVE, model.QUARTER_WAVE[1:])))

    def test_symmetry(self):
        for k in range(256):
            self.assertEqual(model.nco_sin(k), -model.nco_sin(k + 128))
            self.assertEqual(model.nco_sin(k), model.nco_sin((128 - k) % 256))
            self.assertEqual(model.nco_cos(k), model.nco_cos((256 - k) % 256))
            power = model.nco_sin(k) ** 2 + model.nco_cos(k) ** 2
            self.assertLess(abs(power - 2047 ** 2), 2 * 2047)

    def test_phase(self):
        self.assertEqual(model.nco_tone(0, 0x1234), (2047, 0))
        self.assertEqual(model.nco_tone(1, 0x4000), (0, 2047))
        self.assertEqual(model.nco_phase(3, 0x8001), 0x8003)


def worst_case_capture(depth, tone_inc):
    """Corrected words at full scale whose signs follow the tone, the largest |Dacc| for it."""
    words = []
    for address in range(depth):
        cosine, sine = model.nco_tone(address, tone_inc)
        words.append((8191 if cosine >= 0 else -8191, 8191 if sine >= 0 else -8191))
    return words


def fits_signed(value, bits):
    return -2 ** (bits - 1) <= value < 2 ** (bits - 1)


class Calibration(unittest.TestCase):
    def test_correlator_separates_tone_and_image(self):
        tone_inc = 20 * 256
        for depth, shift in ((256, 18), (512, 19)):
            with self.subTest(depth=depth):
                pure = [model.nco_tone(n, tone_inc) for n in range(depth)]
                desired, image = model.correlate(pure, tone_inc, depth)
                self.assertEqual(image, (0, 0))
                self.assertEqual(desired, (model.rnd(sum(c * c + s * s for c, s in pure), shift), 0))

                mirrored = [(c, -s) for c, s in pure]
                desired, image = model.correlate(mirrored, tone_inc, depth)
                self.assertEqual(desired, (0, 0))
                self.assertGreater(image[0], 4000)

    def test_depth_sets_the_result_shift(self):
        self.assertEqual(model.correlation_shift(256), 18)
        self.assertEqual(model.correlation_shift(512), 19)
        self.assertEqual(model.correlation_shift(), 18)
        with self.assertRaises(ValueError):
            model.correlation_shift(384)
        with self.assertRaises(ValueError):
            model.correlate([(0, 0)] * 256, 0x1400, depth=512)

    def test_both_depths_keep_the_scale(self):
        # D and I are the sum over the capture divided by depth * 2**10 in both tops
        generator = random.Random(5)
        for tone_inc in (0x1400, 0x3700):
            words = [(generator.randint(-8191, 8191), generator.randint(-8191, 8191))
                     for _ in range(256)]
            self.assertEqual(model.correlate(words * 2, tone_inc, depth=512),
                             model.correlate(words, tone_inc, depth=256))

        for tone_inc in (0x1400, 0x2555, 0x0A01):
            pure = [model.nco_tone(n, tone_inc) for n in range(512)]
            base, _ = model.correlate(pure[:256], tone_inc, depth=256)
            deep, _ = model.correlate(pure, tone_inc, depth=512)
            self.assertLessEqual(abs(deep[0] - base[0]), 2, (tone_inc, base, deep))

    def test_sum_widths(self):
        # Dacc and Iacc are 34 bits over 256 words and 35 bits over 512
        for tone_inc in (0x1400, 0x2000, 0x0A01):
            for depth, bits in ((256, 34), (512, 35)):
                with self.subTest(tone_inc=tone_inc, depth=depth):
                    words = worst_case_capture(depth, tone_inc)
                    desired, image = model.correlation_sums(words, tone_inc)
                    for part in desired + image:
                        self.assertTrue(fits_signed(part, bits), part)
                    negated, _ = model.correlation_sums([(-i, -q) for i, q in words], tone_inc)
                    self.assertTrue(fits_signed(negated[0], bits), negated[0])
            deep, _ = model.correlation_sums(worst_case_capture(512, tone_inc), tone_inc)
            self.assertFalse(fits_signed(deep[0], 34), deep[0])

    def test_update_touches_only_the_centre_tap(self):
        coef = random_set(21)
        coef.spare = 0x5A5A
        updated = model.lms_update(coef, (1000, -300), (40, 25), lms_shift=4, image_taps=5)
        before = coef.to_words()
        after = updated.to_words()
        self.assertEqual(after[0], before[0])
        self.assertEqual(after[1], before[1])
        self.assertEqual(after[3], before[3])
        gradient = (1000 * 40 + 300 * 25, 40 * -300 + 25 * 1000)
        self.assertEqual(updated.taps[2], (coef.taps[2][0] - model.rnd(gradient[0], 4),
                                           coef.taps[2][1] - model.rnd(gradient[1], 4)))

        updated = model.lms_update(coef, (32767, 0), (32767, 0), lms_shift=0)
        self.assertEqual(updated.taps[2][0], -32768)

    def test_runs_lower_the_image(self):
        for depth in model.CAPTURE_DEPTHS:
            with self.subTest(depth=depth):
                samples = calibration.imbalanced_tone(2 * depth, 20, 1024, gain=1.03,
                                                      phase_degrees=2.0)
                coef = model.CoefSet()
                rejection = []
                for _ in range(4):
                    coef, _, _, measured = calibration.calibration_run(samples, coef, 20, 13, 5,
                                                                       depth=depth)
                    rejection.append(measured)
                self.assertTrue(all(b > a + 3 for a, b in zip(rejection, rejection[1:])),
                                rejection)
                self.assertGreater(rejection[-1], 50)

    def test_skewed_tone_converges(self):
        for depth in model.CAPTURE_DEPTHS:
            with self.subTest(depth=depth):
                samples = calibration.imbalanced_tone(2 * depth, 37, 1500, gain=0.97,
                                                      phase_degrees=-4.0)
                coef = model.CoefSet(mu=-1200)
                rejection = []
                for _ in range(3):
                    coef, _, _, measured = calibration.calibration_run(samples, coef, 37, 13, 5,
                                                                       depth=depth)
                    rejection.append(measured)
                self.assertGreater(rejection[1], rejection[0] + 20, rejection)
                self.assertGreater(rejection[2], rejection[1] + 20, rejection)

    def test_loop_gain(self):
        # Each run scales the image by 1 - amplitude**2 / 2**(LMS_SHIFT + 8) at either depth
        for depth in model.CAPTURE_DEPTHS:
            with self.subTest(depth=depth):
                samples = calibration.imbalanced_tone(2 * depth, 20, 1024, gain=1.03,
                                                      phase_degrees=2.0)
                coef = model.CoefSet()
                coef, _, _, before = calibration.calibration_run(samples, coef, 20, 14, 5,
                                                                 depth=depth)
                _, _, _, after = calibration.calibration_run(samples, coef, 20, 14, 5,
                                                             depth=depth)
                self.assertAlmostEqual(after - before, 2.5, delta=0.3)


if __name__ == "__main__":
    unittest.main()
