# =============================================================================
# test_dfb_model.py : self-tests of the DFB reference model
# =============================================================================

import cmath
import math
import random
import unittest

import dfb_model as dfb
from dfb_model import Config, Sample, Timing


# -----------------------------------------------------------------------------
# Stimulus builders
# -----------------------------------------------------------------------------

def tone(length, cycles_per_sample, amplitude, noise=0, rng=None):
    samples = []
    for t in range(length):
        angle = 2 * math.pi * cycles_per_sample * t
        i = amplitude * math.cos(angle)
        q = amplitude * math.sin(angle)
        if noise:
            i += rng.uniform(-noise, noise)
            q += rng.uniform(-noise, noise)
        samples.append((dfb.clamp(dfb.round_half_up(i), -2048, 2047),
                        dfb.clamp(dfb.round_half_up(q), -2048, 2047)))
    return samples


def pulse(start, values, beam, orbit=0, rxonly=0, intend=False):
    last = len(values) - 1
    return [Sample(start + t, 1, i, q, beam, orbit, rxonly, int(intend and t == last))
            for t, (i, q) in enumerate(values)]


def config(n, ctrl=0x01, noise_scale=None, table=None, prototypes=None):
    prototypes = prototypes or [dfb.windowed_sinc(n), dfb.windowed_sinc(n, "hann", width=0.8)]
    coef = []
    for prototype in prototypes:
        coef += dfb.pack_prototype(prototype, n)
    coef += [0] * (dfb.COEF_WORDS - len(coef))
    return Config(table=table or [0] * dfb.TABLE_WORDS, coef=coef, ctrl=ctrl,
                  noise_scale=noise_scale or [0x0100] * dfb.BEAMS)


class Timeline:
    """Pulses placed one after another with a chosen idle gap."""

    def __init__(self, n, rng):
        self.n = n
        self.rng = rng
        self.samples = []
        self.cycle = 4 * n

    def add(self, frames, beam, rxonly=0, intend=False, extra=0, gap=None, orbit=0,
            amplitude=900, frequency=None):
        if frequency is None:
            frequency = self.rng.uniform(-0.5, 0.5)
        length = frames * self.n + extra
        values = tone(length, frequency, amplitude, noise=60, rng=self.rng)
        self.samples += pulse(self.cycle, values, beam, orbit, rxonly, intend)
        end = self.cycle + length - 1
        self.cycle = end + 1 + (2 * self.n if gap is None else gap)
        return end

    def wait(self, cycles):
        self.cycle += cycles


def direct_powers(n, cfg, samples, ctrl):
    """Spectra of one pulse from the unit functions, in FFT output order."""
    first = samples[0]
    frequency = cfg.table[first.beam << 5 | first.orbit] & 0xFFFFFF
    count = len(samples) // n
    mixed = dfb.mix([(s.i, s.q) for s in samples[:count * n]], frequency)
    frames = [mixed[f * n:(f + 1) * n] for f in range(count)]
    filtered = dfb.polyphase(frames, dfb.coefficient_taps(cfg.coef, n, (ctrl >> 1) & 1))
    return [[dfb.detect(re, im, (ctrl >> 4) & 0xF) for re, im in dfb.fft(row)] for row in filtered]


# -----------------------------------------------------------------------------
# Unit arithmetic
# -----------------------------------------------------------------------------

class BitReverseTest(unittest.TestCase):

    def test_order_eight(self):
        self.assertEqual(dfb.fft_order(8), [0, 4, 2, 6, 1, 5, 3, 7])

    def test_permutation_and_involution(self):
        for n in (32, 64):
            order = dfb.fft_order(n)
            self.assertEqual(sorted(order), list(range(n)))
            self.assertEqual([order[k] for k in order], list(range(n)))
            self.assertEqual(order[1], n // 2)


class FftTest(unittest.TestCase):

    def bound(self, n, peak):
        # floor error of each butterfly, rounding and coefficient error of each rotation
        stages = dfb.log2_exact(n)
        coefficient_error = (1 / 32768) + math.sqrt(2) * 0.5 / 32768
        rounding = math.sqrt(2) * 0.5
        return stages * rounding + (stages - 1) * (rounding + peak * coefficient_error)

    def test_against_dft(self):
        rng = random.Random(11)
        for n in (32, 64):
            order = dfb.fft_order(n)
            total = 0.0
            count = 0
            for trial in range(40):
                if trial % 2:
                    values = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                              for _ in range(n)]
                else:
                    k = rng.randrange(n)
                    values = [(dfb.round_half_up(32000 * math.cos(2 * math.pi * k * t / n)),
                               dfb.round_half_up(32000 * math.sin(2 * math.pi * k * t / n)))
                              for t in range(n)]
                peak = max(abs(complex(*value)) for value in values)
                result = dfb.fft(values)
                for j in range(n):
                    expected = sum(complex(*values[t]) * cmath.exp(-2j * math.pi * order[j] * t / n)
                                   for t in range(n)) / n
                    error = abs(complex(*result[j]) - expected)
                    self.assertLessEqual(error, self.bound(n, peak), f"N={n} slot {j}")
                    total += error
                    count += 1
            self.assertLess(total / count, 2.0)

    def test_worked_four_point(self):
        # worked by hand from the butterfly and rotation equations
        values = [(5, 7), (1, 2), (-3, 4), (6, -8)]
        self.assertEqual(dfb.fft(values), [(2, 1), (-1, 4), (4, 2), (-1, -1)])
        self.assertEqual(dfb.fft([(1, 0), (0, 0)]), [(0, 0), (0, 0)])
        self.assertEqual(dfb.fft([(3, -3), (0, 0)]), [(1, -2), (1, -2)])
        self.assertEqual(dfb.twiddles(64)[8], (23170, 23170))
        self.assertEqual(dfb.twiddles(64)[16], (0, 32767))

    def test_rotation_rounds_half_up(self):
        self.assertEqual(dfb.rotate(0, 16384, 0, 32767), (16384, 0))
        self.assertEqual(dfb.rotate(-16384, 0, 0, 32767), (0, 16384))
        self.assertEqual(dfb.rotate(0, -16384, 0, 32767), (-16383, 0))

    def test_tone_lands_in_its_slot(self):
        n = 64
        order = dfb.fft_order(n)
        for channel in (0, 1, 5, 33, 63):
            values = [(dfb.round_half_up(20000 * math.cos(2 * math.pi * channel * t / n)),
                       dfb.round_half_up(20000 * math.sin(2 * math.pi * channel * t / n)))
                      for t in range(n)]
            result = dfb.fft(values)
            magnitudes = [abs(complex(*value)) for value in result]
            self.assertEqual(order[magnitudes.index(max(magnitudes))], channel)
            self.assertAlmostEqual(max(magnitudes), 20000, delta=8)

    def test_output_width(self):
        n = 64
        values = [(-32768, -32768)] * n
        for re, im in dfb.fft(values):
            self.assertTrue(-(1 << 17) <= re < (1 << 17) and -(1 << 17) <= im < (1 << 17))
        self.assertEqual(dfb.fft(values)[0], (-32768, -32768))


class MixerTest(unittest.TestCase):

    def test_quarter_table(self):
        self.assertEqual(dfb.QUARTER_SINE[0], 0)
        self.assertEqual(dfb.QUARTER_SINE[64], 32767)
        self.assertEqual(dfb.QUARTER_SINE[32], 23170)
        self.assertEqual(len(dfb.QUARTER_SINE), 65)

    def test_worked_sample(self):
        # phase 0x100000 at sample 1 gives angle 0x10, cosine Q[48], sine Q[16]
        self.assertEqual((dfb.QUARTER_SINE[16], dfb.QUARTER_SINE[48]), (12539, 30273))
        self.assertEqual(dfb.mix([(0, 0), (1000, -700)], 0x100000)[1], (5248, -8235))

    def test_against_cmath(self):
        rng = random.Random(5)
        for _ in range(20):
            frequency = rng.randrange(1 << 24)
            values = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(256)]
            mixed = dfb.mix(values, frequency)
            for n, ((xi, xq), (yi, yq)) in enumerate(zip(values, mixed)):
                angle = ((n * frequency) & 0xFFFFFF) >> 16
                expected = complex(xi, xq) * 32767 * cmath.exp(-2j * math.pi * angle / 256) / 4096
                # table rounding (0.5 / 4096 of |xi| + |xq|) and output rounding
                limit = 0.5 + (abs(xi) + abs(xq)) * 0.5 / 4096
                self.assertLessEqual(abs(yi - expected.real), limit)
                self.assertLessEqual(abs(yq - expected.imag), limit)

    def test_tracking_removes_tone(self):
        frequency = 0x123456
        values = tone(512, frequency / (1 << 24), 1800)
        mixed = dfb.mix(values, frequency)
        # phase truncated to 8 bits
        limit = 1800 * 8 * 2 * math.pi / 256
        for yi, yq in mixed:
            self.assertLess(abs(complex(yi, yq) - 1800 * 32767 / 4096), limit)

    def test_phase_restarts(self):
        values = [(1000, -700)] * 64
        self.assertEqual(dfb.mix(values, 0x0ABCDE), dfb.mix(values, 0x0ABCDE))
        self.assertEqual(dfb.mix(values[:3], 0x0ABCDE), dfb.mix(values, 0x0ABCDE)[:3])
        self.assertEqual(dfb.mix(values, 0xFF0ABCDE), dfb.mix(values, 0x0ABCDE))

    def test_extremes_fit_sixteen_bits(self):
        for frequency in range(0, 1 << 24, 1 << 16):
            for yi, yq in dfb.mix([(-2048, -2048), (2047, -2048), (-2048, 2047)], frequency):
                self.assertTrue(abs(yi) < 23200 and abs(yq) < 23200)


class PolyphaseTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(3)
        self.n = 32
        self.frames = [[(self.rng.randint(-16383, 16384), self.rng.randint(-16383, 16384))
                        for _ in range(self.n)] for _ in range(6)]

    def single_tap(self, k, value):
        taps = [[0] * self.n for _ in range(4)]
        taps[k] = [value] * self.n
        return taps

    def test_newest_tap_reproduces_samples(self):
        self.frames[0][:4] = [(16384, -16383), (1, -1), (0, 2), (-2, 3)]
        self.assertEqual(dfb.polyphase(self.frames, self.single_tap(0, 32767)), self.frames)

    def test_minus_one_negates_and_saturates(self):
        frames = [[(-32768, 32767), (5, -5)] + [(0, 0)] * (self.n - 2)]
        result = dfb.polyphase(frames, self.single_tap(0, -32768))
        self.assertEqual(result[0][0], (32767, -32767))
        self.assertEqual(result[0][1], (-5, 5))

    def test_oldest_tap_delays_three_frames(self):
        result = dfb.polyphase(self.frames, self.single_tap(3, 32767))
        for f in range(3):
            self.assertEqual(result[f], [(0, 0)] * self.n)
        for f in range(3, 6):
            self.assertEqual(result[f], self.frames[f - 3])

    def test_sum_saturates(self):
        frames = [[(32767, -32768)] * self.n] * 4
        taps = [[32767] * self.n for _ in range(4)]
        self.assertEqual(dfb.polyphase(frames, taps)[3][0], (32767, -32768))
        self.assertEqual(dfb.polyphase(frames, taps)[0][0], (32766, -32767))

    def test_coefficient_word_layout(self):
        n = 64
        prototype = [self.rng.randint(-32768, 32767) for _ in range(4 * n)]
        words = dfb.pack_prototype(prototype, n)
        coef = [0] * (2 * n) + words
        taps = dfb.coefficient_taps(coef, n, 1)
        for k in range(4):
            for p in range(n):
                self.assertEqual(taps[k][p], prototype[(3 - k) * n + p])
        self.assertEqual(words[5] & 0xFFFF, prototype[3 * n + 5] & 0xFFFF)
        self.assertEqual(words[5] >> 16, prototype[2 * n + 5] & 0xFFFF)
        self.assertEqual(words[n + 5] & 0xFFFF, prototype[n + 5] & 0xFFFF)
        self.assertEqual(words[n + 5] >> 16, prototype[5] & 0xFFFF)


class ChannelResponseTest(unittest.TestCase):
    """Swept tone through filter and FFT against the prototype's response."""

    n = 64
    amplitude = 12000
    channel = 5

    def sweep(self, taps):
        n = self.n
        slot = dfb.fft_order(n).index(self.channel)
        prototype = dfb.windowed_sinc(n)
        worst = 0.0
        for step in range(-40, 41):
            offset = step / 16
            frequency = (self.channel + offset) / n
            values = [(dfb.round_half_up(self.amplitude * math.cos(2 * math.pi * frequency * t)),
                       dfb.round_half_up(self.amplitude * math.sin(2 * math.pi * frequency * t)))
                      for t in range(5 * n)]
            frames = [values[f * n:(f + 1) * n] for f in range(5)]
            re, im = dfb.fft(dfb.polyphase(frames, taps)[4])[slot]
            response = abs(sum(prototype[q] / 32768 * cmath.exp(2j * math.pi * offset * q / n)
                               for q in range(4 * n)))
            expected = self.amplitude * response / n
            worst = max(worst, abs(abs(complex(re, im)) - expected))
        return worst

    def test_prototype_is_a_low_pass(self):
        n = self.n
        prototype = dfb.windowed_sinc(n)
        self.assertEqual(prototype, prototype[::-1])

        def gain(offset):
            return abs(sum(h / 32768 * cmath.exp(2j * math.pi * offset * q / n)
                           for q, h in enumerate(prototype))) / n

        self.assertGreater(gain(0), 0.95)
        self.assertLess(gain(1.0), 0.02)
        self.assertLess(gain(2.0), 0.001)

    def test_tap_order_matches_prototype(self):
        n = self.n
        coef = dfb.pack_prototype(dfb.windowed_sinc(n), n) + [0] * (2 * n)
        taps = dfb.coefficient_taps(coef, n, 0)
        self.assertLess(self.sweep(taps), 6)

    def test_reversed_tap_order_fails(self):
        n = self.n
        prototype = dfb.windowed_sinc(n)
        taps = [[prototype[k * n + p] for p in range(n)] for k in range(4)]
        self.assertGreater(self.sweep(taps), 0.1 * self.amplitude)


class DetectorAndReadoutTest(unittest.TestCase):

    def test_detector(self):
        self.assertEqual(dfb.detect(3, -4, 0), 25)
        self.assertEqual(dfb.detect(3, -4, 2), 6)
        self.assertEqual(dfb.detect(-131072, -131072, 0), dfb.SUM_LIMIT)
        self.assertEqual(dfb.detect(-131072, -131072, 4), dfb.SUM_LIMIT)
        self.assertEqual(dfb.detect(-131072, -131072, 5), 1 << 30)
        self.assertEqual(dfb.detect(-131072, 131071, 5), (131072 ** 2 + 131071 ** 2) >> 5)
        self.assertEqual(dfb.detect(-131072, -131072, 15), (2 * 131072 ** 2) >> 15)

    def test_sum_saturates(self):
        self.assertEqual(dfb.accumulate(dfb.SUM_LIMIT - 5, 3), dfb.SUM_LIMIT - 2)
        self.assertEqual(dfb.accumulate(dfb.SUM_LIMIT - 5, 6), dfb.SUM_LIMIT)
        self.assertEqual(dfb.accumulate(dfb.SUM_LIMIT, dfb.SUM_LIMIT), dfb.SUM_LIMIT)

    def test_cell_word(self):
        self.assertEqual(dfb.cell_word(1000, 400, 0x0100), 600)
        self.assertEqual(dfb.cell_word(1000, 400, 0x0380), 1000 - 1400)
        self.assertEqual(dfb.cell_word(0, 3, 0x0055), -((3 * 0x55) >> 8))
        self.assertEqual(dfb.cell_word(0, dfb.SUM_LIMIT, 0xFFFF), -(1 << 31))
        self.assertEqual(dfb.cell_word(dfb.SUM_LIMIT, 0, 0xFFFF), dfb.SUM_LIMIT)
        self.assertEqual(dfb.Cell(-1, 0, 0).word(), 0xFFFFFFFF)


# -----------------------------------------------------------------------------
# Block behaviour
# -----------------------------------------------------------------------------

class BlockTest(unittest.TestCase):

    n = 32

    def setUp(self):
        self.rng = random.Random(7)

    def timeline(self):
        return Timeline(self.n, self.rng)

    def beams_of(self, readout):
        n = len(readout.cells) // dfb.BEAMS
        return [readout.cells[b * n].beam for b in range(dfb.BEAMS)]

    def assert_fft_order(self, readout):
        order = dfb.fft_order(self.n)
        for b in range(dfb.BEAMS):
            cells = readout.cells[b * self.n:(b + 1) * self.n]
            self.assertEqual([cell.bin for cell in cells], order)
            self.assertEqual({cell.beam for cell in cells}, {cells[0].beam})

    def test_cells_equal_direct_sums(self):
        n = self.n
        cfg = config(n, ctrl=0x23, noise_scale=[0x0100, 0x0180, 0x00C0, 0x0200, 0x0100, 0x0040],
                     table=[(b * 0x0123457 + o * 0x00A000) & 0xFFFFFF
                            for b in range(8) for o in range(32)])
        line = self.timeline()
        for beam in range(dfb.BEAMS):
            line.add(4, beam, orbit=beam + 3)
            line.add(3, beam, rxonly=1, orbit=beam)
        line.add(5, 2, orbit=9)
        line.add(4, 4, intend=True, orbit=1)
        result = dfb.run(n, cfg, line.samples)
        self.assertEqual(result.status, 0)
        self.assertEqual(result.sensitive, [])
        readout, = result.readouts

        sums = {}
        for group in dfb.split_pulses(line.samples):
            kind = group[0].rxonly
            beam = group[0].beam
            for powers in direct_powers(n, cfg, group, cfg.ctrl):
                for j, channel in enumerate(dfb.fft_order(n)):
                    key = (kind, beam, channel)
                    sums[key] = min(sums.get(key, 0) + powers[j], dfb.SUM_LIMIT)
        for cell in readout.cells:
            expected = dfb.cell_word(sums[(0, cell.beam, cell.bin)], sums[(1, cell.beam, cell.bin)],
                                     cfg.noise_scale[cell.beam])
            self.assertEqual(cell.data, expected)
        self.assertEqual(self.beams_of(readout), [4, 0, 1, 2, 3, 5])
        self.assertEqual(readout.cut_through_beam, 4)
        self.assert_fft_order(readout)
        self.assertLessEqual(readout.first_word_cycle - readout.flag_cycle, dfb.LATENCY_BOUND)

    def test_sum_saturates_to_limit(self):
        n = self.n
        cfg = config(n, ctrl=0x01)
        line = self.timeline()
        line.add(12, 1, amplitude=2047, frequency=3 / n, intend=True)
        readout, = dfb.run(n, cfg, line.samples).readouts
        words = {cell.bin: cell.word() for cell in readout.cells if cell.beam == 1}
        self.assertEqual(words[3], 0x7FFFFFFF)
        self.assertLess(words[10], 0x7FFFFFFF)

    def test_negative_cells(self):
        n = self.n
        cfg = config(n, noise_scale=[0x0200] * dfb.BEAMS)
        line = self.timeline()
        line.add(4, 3, rxonly=1, intend=True)
        result = dfb.run(n, cfg, line.samples)
        readout, = result.readouts
        noise = [sum(column) for column in zip(*direct_powers(n, cfg, line.samples, cfg.ctrl))]
        cells = [cell for cell in readout.cells if cell.beam == 3]
        self.assertEqual([cell.data for cell in cells], [-2 * value for value in noise])
        self.assertTrue(all(cell.data < 0 for cell in cells))
        self.assertEqual(self.beams_of(readout), [3, 0, 1, 2, 4, 5])

    def test_untouched_beams_read_zero(self):
        n = self.n
        line = self.timeline()
        line.add(2, 5, intend=True)
        readout, = dfb.run(n, config(n), line.samples, bank_fill=0x1234567).readouts
        for cell in readout.cells:
            if cell.beam != 5:
                self.assertEqual(cell.data, 0)

    def test_first_touch_restarts_each_integration(self):
        n = self.n
        cfg = config(n, ctrl=0x11)
        line = self.timeline()
        for integration in range(3):
            for beam in (0, 2, 5):
                line.add(3, beam)
                line.add(2, beam, rxonly=1)
            line.add(3, 1, intend=True, gap=8 * n)
        mark = len(line.samples)
        line.add(4, 2)
        line.add(2, 4, rxonly=1)
        line.add(3, 0, intend=True)
        third = line.samples[mark:]

        full = dfb.run(n, cfg, line.samples, bank_fill=0)
        stale = dfb.run(n, cfg, line.samples, bank_fill=0x3ABCDEF0)
        alone = dfb.run(n, cfg, third)
        self.assertEqual(full.integrations, 4)
        self.assertEqual([r.pair for r in full.readouts], [0, 1, 0, 1])
        self.assertEqual(full.cells(), stale.cells())
        self.assertEqual(full.readouts[3].cells, alone.readouts[0].cells)

    def test_pairs_do_not_mix(self):
        n = self.n
        cfg = config(n)
        line = self.timeline()
        line.add(3, 2, intend=True)
        line.wait(8 * n)
        line.add(3, 2, intend=True)
        first, second = dfb.run(n, cfg, line.samples).readouts
        self.assertEqual((first.pair, second.pair), (0, 1))
        alone = dfb.run(n, cfg, line.samples[3 * n:])
        self.assertEqual(second.cells, alone.readouts[0].cells)

    def test_gap_boundary(self):
        n = self.n
        cfg = config(n)
        line = self.timeline()
        line.add(1, 0, gap=2 * n)
        line.add(1, 1, gap=2 * n - 1)
        line.add(1, 2, gap=2 * n)
        line.add(1, 3, intend=True)
        result = dfb.run(n, cfg, line.samples)
        self.assertEqual([p.accepted for p in result.pulses], [True, True, False, True])
        self.assertEqual(result.status, dfb.STATUS_GAP)
        self.assertEqual(result.pulses[2].errors, dfb.STATUS_GAP)

    def test_first_pulse_after_reset(self):
        n = self.n
        samples = pulse(2 * n - 1, tone(n, 0.1, 500), 0, intend=True)
        result = dfb.run(n, config(n), samples)
        self.assertFalse(result.pulses[0].accepted)
        self.assertEqual(result.status, dfb.STATUS_GAP)
        self.assertEqual(len(result.readouts[0].cells), 6 * n)
        samples = pulse(2 * n, tone(n, 0.1, 500), 0, intend=True)
        self.assertTrue(dfb.run(n, config(n), samples).pulses[0].accepted)

    def test_flag_on_beam_seven(self):
        n = self.n
        line = self.timeline()
        line.add(3, 4)
        line.add(2, 7, intend=True)
        result = dfb.run(n, config(n), line.samples)
        readout, = result.readouts
        self.assertEqual(result.status, dfb.STATUS_BEAM)
        self.assertEqual(len(readout.cells), 6 * n)
        self.assertIsNone(readout.cut_through_beam)
        self.assertEqual(self.beams_of(readout), [0, 1, 2, 3, 4, 5])
        self.assert_fft_order(readout)
        self.assertTrue(any(cell.data for cell in readout.cells if cell.beam == 4))

    def test_flag_on_disabled_pulse(self):
        n = self.n
        line = self.timeline()
        line.add(3, 4)
        end = line.add(3, 2, intend=True)
        start = end - 3 * n + 1
        writes = [(start - 10, dfb.ADDRESS_CTRL, 0x00), (end + 20, dfb.ADDRESS_CTRL, 0x01)]
        result = dfb.run(n, config(n), line.samples, writes=writes)
        self.assertEqual(result.status, dfb.STATUS_DISABLED)
        self.assertEqual(self.beams_of(result.readouts[0]), [0, 1, 2, 3, 4, 5])
        self.assertTrue(all(cell.data == 0 for cell in result.readouts[0].cells if cell.beam == 2))

    def test_every_error_sets_its_bit(self):
        n = self.n
        samples = pulse(2 * n - 5, tone(n + 3, 0.1, 500), 6, intend=True)
        result = dfb.run(n, config(n, ctrl=0x00), samples)
        self.assertEqual(result.status, dfb.STATUS_GAP | dfb.STATUS_BEAM | dfb.STATUS_DISABLED)
        self.assertEqual(result.integrations, 1)

    def test_partial_frames(self):
        for n, remainder, cut in ((32, 1, True), (64, 1, True), (64, 63, False)):
            line = Timeline(n, self.rng)
            line.add(2, 0)
            line.add(3, 4, extra=remainder, intend=True)
            result = dfb.run(n, config(n), line.samples)
            readout, = result.readouts
            self.assertEqual(result.status, dfb.STATUS_PARTIAL)
            self.assertEqual(len(result.pulses[1].spectra), 3)
            self.assertEqual(readout.cut_through_beam, 4 if cut else None)
            self.assertEqual(self.beams_of(readout)[0], 4 if cut else 0)
            self.assertEqual(result.sensitive, [])

    def test_partial_remainders_near_the_boundary(self):
        n = 64
        for remainder, cut, sensitive in ((1, True, False), (37, True, True), (38, True, True),
                                          (39, False, True), (63, False, False)):
            line = Timeline(n, self.rng)
            line.add(4, 3, extra=remainder, intend=True)
            result = dfb.run(n, config(n), line.samples)
            readout, = result.readouts
            self.assertEqual(readout.cut_through_beam is not None, cut, remainder)
            self.assertEqual(bool(result.sensitive), sensitive, remainder)
            self.assertLessEqual(readout.first_word_cycle - readout.flag_cycle, dfb.LATENCY_BOUND)

    def test_partial_dropped_pulse_sets_no_partial(self):
        n = self.n
        line = self.timeline()
        line.add(2, 7, extra=5, intend=True)
        self.assertEqual(dfb.run(n, config(n), line.samples).status, dfb.STATUS_BEAM)

    def test_short_pulse_makes_no_spectrum(self):
        n = self.n
        line = self.timeline()
        line.add(0, 1, extra=n - 1, intend=True)
        result = dfb.run(n, config(n), line.samples)
        self.assertEqual(result.status, dfb.STATUS_PARTIAL)
        self.assertTrue(all(cell.data == 0 for cell in result.readouts[0].cells))

    def test_overrun(self):
        n = self.n
        cfg = config(n)
        line = self.timeline()
        line.add(2, 1, intend=True)
        line.add(1, 2, intend=True)
        line.add(1, 3)
        line.wait(8 * n)
        line.add(2, 5, intend=True)
        result = dfb.run(n, cfg, line.samples)
        self.assertEqual(result.status, dfb.STATUS_OVERRUN)
        self.assertEqual(result.integrations, 2)
        self.assertEqual(len(result.overruns), 1)
        self.assertEqual(result.sensitive, [])
        second = result.readouts[1]
        touched = {cell.beam for cell in second.cells if cell.data}
        self.assertEqual(touched, {2, 3, 5})
        self.assertEqual(second.pair, 1)

    def test_overrun_window_is_reported(self):
        n = self.n
        line = self.timeline()
        end = line.add(1, 1, intend=True)
        line.cycle = end + 6 * n + 10 - n + 1
        line.add(1, 2, intend=True)
        result = dfb.run(n, config(n), line.samples)
        self.assertEqual(len(result.sensitive), 1)

    def test_status_write_one_to_clear(self):
        n = self.n
        line = self.timeline()
        end = line.add(1, 6)
        line.add(1, 0, extra=3, intend=True)
        writes = [(end + 5, dfb.ADDRESS_STATUS, dfb.STATUS_GAP)]
        self.assertEqual(dfb.run(n, config(n), line.samples, writes=writes).status,
                         dfb.STATUS_BEAM | dfb.STATUS_PARTIAL)
        writes = [(end + 5, dfb.ADDRESS_STATUS, dfb.STATUS_BEAM)]
        result = dfb.run(n, config(n), line.samples, writes=writes)
        self.assertEqual(result.status, dfb.STATUS_PARTIAL)

    def test_noise_scale_sampled_per_readout(self):
        n = self.n
        line = self.timeline()
        line.add(2, 3, rxonly=1, intend=True)
        line.wait(8 * n)
        end = line.add(2, 3, rxonly=1, intend=True, gap=8 * n)
        writes = [(end - 4 * n, dfb.ADDRESS_NOISE_SCALE + 12, 0x0300)]
        first, second = dfb.run(n, config(n), line.samples, writes=writes).readouts
        self.assertEqual(first.noise_scale[3], 0x0100)
        self.assertEqual(second.noise_scale[3], 0x0300)

    def test_ctrl_sampled_per_pulse(self):
        n = self.n
        line = self.timeline()
        end = line.add(3, 1, frequency=0.2)
        line.add(3, 2, intend=True, frequency=0.2)
        base = dfb.run(n, config(n), line.samples)
        shifted = dfb.run(n, config(n), line.samples, writes=[(end - n, dfb.ADDRESS_CTRL, 0x31)])
        for a, b in zip(base.readouts[0].cells, shifted.readouts[0].cells):
            if a.beam == 1:
                self.assertEqual(a.data, b.data)
            if a.beam == 2:
                # three spectra, each shifted before the sum
                self.assertTrue(0 <= (a.data >> 3) - b.data <= 3)
        other = dfb.run(n, config(n), line.samples, writes=[(end - n, dfb.ADDRESS_CTRL, 0x03)])
        self.assertNotEqual(base.readouts[0].cells, other.readouts[0].cells)

    def test_table_upper_byte_ignored(self):
        n = self.n
        table = [0x0456789] * dfb.TABLE_WORDS
        line = self.timeline()
        line.add(3, 1, orbit=17, intend=True)
        plain = dfb.run(n, config(n, table=table), line.samples)
        marked = dfb.run(n, config(n, table=[word | 0xA5000000 for word in table]), line.samples)
        self.assertEqual(plain.cells(), marked.cells())

    def test_tracked_tone_lands_in_fixed_channel(self):
        n = 64
        frequency = 0x2A3B4C
        table = [0] * dfb.TABLE_WORDS
        table[2 << 5 | 9] = frequency
        values = tone(6 * n, frequency / (1 << 24) + 5 / n, 1500)
        samples = pulse(4 * n, values, 2, orbit=9, intend=True)
        result = dfb.run(n, config(n, ctrl=0x13, table=table), samples)
        order = dfb.fft_order(n)
        gain = sum(dfb.windowed_sinc(n)) / 32768 / n
        for spectrum in result.pulses[0].spectra[3:]:
            self.assertEqual(order[spectrum.powers.index(max(spectrum.powers))], 5)
            expected = (1500 * 32767 / 4096 * gain) ** 2 / 2
            self.assertAlmostEqual(max(spectrum.powers) / expected, 1.0, delta=0.03)

    def test_block_at_sixty_four(self):
        n = 64
        line = Timeline(n, self.rng)
        for beam in range(dfb.BEAMS):
            line.add(4, beam)
        line.add(4, 0, rxonly=1, intend=True)
        result = dfb.run(n, config(n, ctrl=0x23), line.samples)
        readout, = result.readouts
        self.assertEqual(len(readout.cells), 384)
        self.assertEqual(self.beams_of(readout), [0, 1, 2, 3, 4, 5])
        self.assertEqual(readout.cut_through_beam, 0)
        self.assertTrue(all(cell.bin < 64 for cell in readout.cells))



# -----------------------------------------------------------------------------
# Thirty-two channels
# -----------------------------------------------------------------------------

def direct_cells(n, cfg, samples):
    """Cell word per (beam, channel) of one integration, from the unit functions."""
    sums = {}
    for group in dfb.split_pulses(samples):
        kind = group[0].rxonly
        beam = group[0].beam
        for powers in direct_powers(n, cfg, group, cfg.ctrl):
            for j, channel in enumerate(dfb.fft_order(n)):
                key = (kind, beam, channel)
                sums[key] = min(sums.get(key, 0) + powers[j], dfb.SUM_LIMIT)
    return {(beam, channel): dfb.cell_word(sums.get((0, beam, channel), 0),
                                           sums.get((1, beam, channel), 0), cfg.noise_scale[beam])
            for beam in range(dfb.BEAMS) for channel in range(n)}


class ThirtyTwoChannelTest(unittest.TestCase):

    n = 32

    def setUp(self):
        self.rng = random.Random(32)

    def test_bank_address(self):
        for n in (32, 64):
            addresses = [dfb.bank_address(beam, channel, n) for beam in range(8) for channel in range(n)]
            self.assertEqual(sorted(addresses), list(range(dfb.bank_words(n))))
        self.assertEqual(dfb.bank_words(32), 256)
        self.assertEqual(dfb.bank_address(4, 3, 32), 131)
        self.assertEqual(dfb.bank_address(4, 3, 64), 259)
        with self.assertRaises(ValueError):
            dfb.bank_address(0, 32, 32)

        # a bin padded to six bits would put beams 4 and 5 on words 256 and up
        low = {dfb.bank_address(beam, channel, 32) for beam in (0, 1) for channel in range(32)}
        high = {dfb.bank_address(beam, channel, 32) for beam in (4, 5) for channel in range(32)}
        self.assertTrue(all(address < 256 for address in low | high))
        self.assertFalse(low & high)

    def test_readout_size(self):
        n = self.n
        line = Timeline(n, self.rng)
        for beam in range(dfb.BEAMS):
            line.add(2, beam)
        line.add(2, 3, rxonly=1, intend=True)
        readout, = dfb.run(n, config(n), line.samples).readouts
        self.assertEqual(len(readout.cells), 192)
        self.assertTrue(all(cell.bin < 32 for cell in readout.cells))
        self.assertEqual(readout.cells[1].bin, 16)

    def test_beams_four_and_five_apart_from_zero_and_one(self):
        n = self.n
        cfg = config(n, ctrl=0x21, noise_scale=[0x0100, 0x0100, 0x0100, 0x0100, 0x0180, 0x00C0])
        line = Timeline(n, self.rng)
        line.add(4, 0, frequency=3.2 / n)
        line.add(2, 0, rxonly=1)
        line.add(3, 4, frequency=-7.6 / n)
        line.add(2, 4, rxonly=1)
        line.add(4, 5, frequency=11.1 / n)
        line.add(3, 0, frequency=3.2 / n)
        line.add(2, 5, rxonly=1, intend=True)
        result = dfb.run(n, cfg, line.samples)
        self.assertEqual(result.status, 0)
        self.assertEqual(result.sensitive, [])
        readout, = result.readouts
        self.assertEqual(readout.cut_through_beam, 5)

        expected = direct_cells(n, cfg, line.samples)
        cells = {(cell.beam, cell.bin): cell.data for cell in readout.cells}
        self.assertEqual(cells, expected)
        for channel in range(n):
            self.assertEqual(cells[(1, channel)], 0)
            self.assertEqual(cells[(2, channel)], 0)
        for low, high in ((0, 4), (1, 5)):
            self.assertNotEqual([cells[(low, k)] for k in range(n)], [cells[(high, k)] for k in range(n)])

        # beam 0 reads the same without the pulses of beams 4 and 5
        beam_zero = [sample for sample in line.samples if sample.beam == 0]
        beam_zero += pulse(line.cycle, [(0, 0)] * n, 3, rxonly=1, intend=True)
        alone, = dfb.run(n, cfg, beam_zero).readouts
        self.assertEqual([cell.data for cell in alone.cells if cell.beam == 0],
                         [cell.data for cell in readout.cells if cell.beam == 0])

    def test_coefficient_set_one_at_word_2n(self):
        n = self.n
        sets = [dfb.windowed_sinc(n, "hann", width=0.8), dfb.windowed_sinc(n),
                dfb.windowed_sinc(n, "hann", width=1.6)]
        coef = [word for prototype in sets for word in dfb.pack_prototype(prototype, n)]
        coef += [0] * (dfb.COEF_WORDS - len(coef))

        # set 1 fills APB 0x900 to 0x9FC, words 64 to 127
        self.assertEqual((0x800 + 4 * 2 * n, 0x800 + 4 * (4 * n - 1)), (0x900, 0x9FC))
        taps = dfb.coefficient_taps(coef, n, 1)
        for k in range(4):
            self.assertEqual(taps[k], [sets[1][(3 - k) * n + p] for p in range(n)])

        line = Timeline(n, self.rng)
        line.add(4, 2, orbit=5)
        line.add(3, 2, orbit=5, rxonly=1, intend=True)
        table = [0x0123456] * dfb.TABLE_WORDS

        def cells(words, ctrl):
            return dfb.run(n, Config(table=table, coef=words, ctrl=ctrl), line.samples).cells()

        set_one = cells(coef, 0x23)
        moved = dfb.pack_prototype(sets[1], n) + [0] * (dfb.COEF_WORDS - 2 * n)
        self.assertEqual(set_one, cells(moved, 0x21))
        beyond = dfb.pack_prototype(sets[2], n) + [0] * (dfb.COEF_WORDS - 2 * n)
        self.assertNotEqual(set_one, cells(beyond, 0x21))
        self.assertNotEqual(set_one, cells(coef, 0x21))


# -----------------------------------------------------------------------------
# STATUS.saturated
# -----------------------------------------------------------------------------

FULL_SCALE_COEF = [0x7FFF7FFF] * dfb.COEF_WORDS


def constant_pulse(start, frames, n, beam=2, rxonly=0, value=-2048, intend=True):
    """Pulse of equal I and Q samples, for tracking frequency 0."""
    return pulse(start, [(value, value)] * (frames * n), beam, rxonly=rxonly, intend=intend)


def detector_only_stimulus(n, start, beam=2):
    """Four frames whose bin 0 is exactly 0 until the last frame clamps.

    The two halves of the branches carry opposite filter outputs in frames 0
    to 2, so the first butterfly stage cancels bin 0 exactly, and both halves
    reach -32768 in frame 3.
    """
    taps = ((1, 1, 1, -1), (1, 1, 0, 1))
    signs = ((1, -1, 0, -1), (-1, 1, -1, -1))
    coef = [0] * dfb.COEF_WORDS
    for pair in range(2):
        for p in range(n):
            half = int(p >= n // 2)
            low = taps[half][2 * pair] * 32767 & 0xFFFF
            high = taps[half][2 * pair + 1] * 32767 & 0xFFFF
            coef[pair * n + p] = high << 16 | low
    values = [(signs[int(p >= n // 2)][f] * 2047,) * 2 for f in range(4) for p in range(n)]
    return coef, pulse(start, values, beam, intend=True)


class SaturationTest(unittest.TestCase):

    n = 64

    def config(self, ctrl=0x01, scale=0x0100, coef=FULL_SCALE_COEF):
        return Config(table=[0] * dfb.TABLE_WORDS, coef=list(coef), ctrl=ctrl,
                      noise_scale=[scale] * dfb.BEAMS)

    def units(self, result):
        return [(event.unit, event.beam, event.bin) for event in result.saturations]

    def test_detector_clamps_at_full_scale(self):
        n = self.n
        result = dfb.run(n, self.config(), constant_pulse(4 * n, 3, n))
        powers = [spectrum.powers[0] for spectrum in result.pulses[0].spectra]
        self.assertEqual(powers, [536805378, 2147090450, dfb.SUM_LIMIT])
        detector = [event for event in result.saturations if event.unit == "detector"]
        self.assertEqual(len(detector), 1)
        self.assertEqual((detector[0].bin, detector[0].value), (0, 1 << 31))
        self.assertEqual(result.status, dfb.STATUS_SATURATED)

    def test_detector_alone(self):
        n = self.n
        coef, samples = detector_only_stimulus(n, 4 * n)
        result = dfb.run(n, self.config(coef=coef), samples)
        self.assertEqual([spectrum.powers[0] for spectrum in result.pulses[0].spectra],
                         [0, 0, 0, dfb.SUM_LIMIT])
        self.assertEqual(self.units(result), [("detector", 2, 0)])
        self.assertEqual(result.status, dfb.STATUS_SATURATED)
        word = [cell.data for cell in result.cells() if (cell.beam, cell.bin) == (2, 0)]
        self.assertEqual(word, [dfb.SUM_LIMIT])

    def test_detector_never_clamps_with_shift(self):
        n = self.n
        for shift in range(1, 16):
            result = dfb.run(n, self.config(ctrl=0x01 | shift << 4), constant_pulse(4 * n, 4, n))
            self.assertNotIn("detector", [event.unit for event in result.saturations], shift)

        # magnitude bound of the FFT output
        bound = 2 ** 15 * math.sqrt(2) + 8
        self.assertGreater(bound ** 2, dfb.SUM_LIMIT)
        self.assertLess(bound ** 2 / 2, dfb.SUM_LIMIT)
        rng = random.Random(17)
        for _ in range(200):
            values = [rng.choice([(-32768, -32768), (32767, 32767), (-32768, 32767),
                                  (rng.randint(-32768, 32767), rng.randint(-32768, 32767))])
                      for _ in range(n)]
            for re, im in dfb.fft(values):
                self.assertLess(math.hypot(re, im), bound)
                self.assertLessEqual(dfb.power(re, im, 1), dfb.SUM_LIMIT)

    def test_accumulator_alone(self):
        n = self.n
        result = dfb.run(n, self.config(), constant_pulse(4 * n, 2, n))
        self.assertEqual(self.units(result), [("accumulator", 2, 0)])
        self.assertEqual(result.saturations[0].value, 536805378 + 2147090450)
        self.assertEqual(result.status, dfb.STATUS_SATURATED)

        shifted = dfb.run(n, self.config(ctrl=0x11), constant_pulse(4 * n, 3, n))
        self.assertEqual(self.units(shifted), [("accumulator", 2, 0)])

    def test_sum_at_limit_is_no_clamp(self):
        self.assertEqual(dfb.accumulate(dfb.SUM_LIMIT - 7, 7), dfb.SUM_LIMIT)
        n = self.n
        coef, samples = detector_only_stimulus(n, 4 * n)
        result = dfb.run(n, self.config(coef=coef), samples)
        self.assertNotIn("accumulator", [event.unit for event in result.saturations])

    def test_readout_alone(self):
        n = self.n
        samples = constant_pulse(4 * n, 1, n, rxonly=1)
        result = dfb.run(n, self.config(scale=0x0500), samples)
        self.assertEqual(self.units(result), [("readout", 2, 0)])
        self.assertEqual(result.saturations[0].value, -((0x0500 * 536805378) >> 8))
        self.assertEqual(result.readouts[0].cells[0].data, dfb.CELL_MIN)
        self.assertEqual(result.status, dfb.STATUS_SATURATED)

        below = dfb.run(n, self.config(scale=0x0400), samples)
        self.assertEqual(below.saturations, [])
        self.assertEqual(below.status, 0)

    def test_noise_scale_of_one_never_clamps(self):
        self.assertEqual(dfb.difference(0, dfb.SUM_LIMIT, 0x0100), -dfb.SUM_LIMIT)
        self.assertLess(dfb.difference(0, dfb.SUM_LIMIT, 0x0101), dfb.CELL_MIN)
        self.assertEqual(dfb.difference(0, 8388736, 0xFFFF), dfb.CELL_MIN + 1)
        self.assertLess(dfb.difference(0, 8388737, 0xFFFF), dfb.CELL_MIN)
        n = self.n
        samples = constant_pulse(4 * n, 6, n, rxonly=1)
        result = dfb.run(n, self.config(scale=0x0100), samples)
        self.assertNotIn("readout", [event.unit for event in result.saturations])
        self.assertEqual(result.readouts[0].cells[0].data, -dfb.SUM_LIMIT)

    def test_positive_readout_clamp_unreachable(self):
        corners = (0, 1, dfb.SUM_LIMIT - 1, dfb.SUM_LIMIT)
        for signal in corners:
            for noise in corners:
                for scale in (0, 1, 0x00FF, 0x0100, 0x0101, 0xFFFF):
                    self.assertLessEqual(dfb.difference(signal, noise, scale), dfb.CELL_MAX)
        self.assertEqual(dfb.difference(dfb.SUM_LIMIT, 0, 0xFFFF), dfb.CELL_MAX)

        # echo at the limit, with and without noise
        n = self.n
        line = constant_pulse(4 * n, 4, n, intend=False)
        line += constant_pulse(line[-1].cycle + 2 * n + 1, 1, n, rxonly=1)
        for scale in (0, 0x0100, 0xFFFF):
            result = dfb.run(n, self.config(scale=scale), line)
            readout = [event for event in result.saturations if event.unit == "readout"]
            self.assertTrue(all(event.value < dfb.CELL_MIN for event in readout))
            self.assertEqual(bool(readout), scale == 0xFFFF)

    def test_clear_by_write_one(self):
        n = self.n
        samples = constant_pulse(4 * n, 3, n)
        last = dfb.run(n, self.config(), samples).saturations[-1].cycle
        writes = [(last + 100, dfb.ADDRESS_STATUS, dfb.STATUS_SATURATED)]
        result = dfb.run(n, self.config(), samples, writes=writes)
        self.assertEqual(result.status, 0)
        self.assertEqual(result.sensitive, [])
        self.assertTrue(result.saturations)

    def test_write_zero_and_other_bits_keep_it(self):
        n = self.n
        # a one-sample pulse sets STATUS.partial
        samples = [Sample(4 * n - 5, 1, 0, 0, 0)] + constant_pulse(4 * n + 200, 3, n)
        last = dfb.run(n, self.config(), samples).saturations[-1].cycle
        for value in (0x00, 0x1F, 0xFFFFFFDF):
            writes = [(last + 100, dfb.ADDRESS_STATUS, value)]
            result = dfb.run(n, self.config(), samples, writes=writes)
            self.assertTrue(result.status & dfb.STATUS_SATURATED, hex(value))
        writes = [(last + 100, dfb.ADDRESS_STATUS, dfb.STATUS_SATURATED)]
        result = dfb.run(n, self.config(), samples, writes=writes)
        self.assertEqual(result.status, dfb.STATUS_PARTIAL)

    def test_clamp_in_write_cycle_keeps_it(self):
        n = self.n
        samples = constant_pulse(4 * n, 3, n)
        last = dfb.run(n, self.config(), samples).saturations[-1].cycle
        same = dfb.run(n, self.config(), samples,
                       writes=[(last, dfb.ADDRESS_STATUS, dfb.STATUS_SATURATED)])
        self.assertEqual(same.status, dfb.STATUS_SATURATED)
        self.assertEqual(len(same.sensitive), 1)
        after = dfb.run(n, self.config(), samples,
                        writes=[(last + 1, dfb.ADDRESS_STATUS, dfb.STATUS_SATURATED)])
        self.assertEqual(after.status, 0)

    def test_new_clamp_after_clear(self):
        n = self.n
        first = constant_pulse(4 * n, 3, n)
        second = constant_pulse(first[-1].cycle + 8 * n, 1, n, rxonly=1)
        clear = first[-1].cycle + 6 * n
        writes = [(clear, dfb.ADDRESS_STATUS, dfb.STATUS_SATURATED)]
        quiet = dfb.run(n, self.config(scale=0x0100), first + second, writes=writes)
        self.assertEqual(quiet.status, 0)
        loud = dfb.run(n, self.config(scale=0x0500), first + second, writes=writes)
        self.assertEqual(loud.status, dfb.STATUS_SATURATED)
        self.assertEqual(loud.saturations[-1].unit, "readout")
        self.assertGreater(loud.saturations[-1].cycle, clear)

    def test_ordinary_traffic_leaves_it_clear(self):
        n = self.n
        line = Timeline(n, random.Random(9))
        for beam in range(dfb.BEAMS):
            line.add(4, beam, amplitude=1500)
            line.add(4, beam, rxonly=1, amplitude=300)
        line.add(4, 0, intend=True)
        result = dfb.run(n, config(n, ctrl=0x11), line.samples)
        self.assertEqual(result.saturations, [])
        self.assertEqual(result.status, 0)


if __name__ == "__main__":
    unittest.main()
