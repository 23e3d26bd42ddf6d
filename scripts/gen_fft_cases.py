#!/usr/bin/env python3
# ============================================================================
# gen_fft_cases.py : writes FFT unit stimulus and expected bins
# ============================================================================
"""Write the FFT unit testbench's stimulus and expected spectra.

The reference model is the FFT's block computation: radix-2 decimation in
frequency, floor halving per stage, 16-bit rounded twiddles and bit-reversed
output. N is the default of the parameter N of dfb in rtl/dfb.sv unless
--points is given.

Stimulus, one line per clock, 12 hex digits:
  [45] scan_en  [44] reset  [43] valid  [42] first  [41] frame_done  [40:32] tag
  [31:16] re  [15:0] im
Expected, one line per output bin in output order, 15 hex digits:
  [56:48] tag  [47:40] channel  [35:18] re  [17:0] im

Usage: gen_fft_cases.py [--points N] [--seed S] [--pulses P] [--output DIR]
"""

import argparse
import math
import pathlib
import random
import re

FULL_SCALE = 32767
WIDTH = 18
TAG_WIDTH = 9


# ============================================================================
# Reference model
# ============================================================================
def wrap(value, width=WIDTH):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def rotate(re_value, im_value, exponent, points):
    angle = 2 * math.pi * exponent / points
    cosine = round(FULL_SCALE * math.cos(angle))
    sine = round(FULL_SCALE * math.sin(angle))
    rotated_re = (re_value * cosine + im_value * sine + (1 << 14)) >> 15
    rotated_im = (im_value * cosine - re_value * sine + (1 << 14)) >> 15
    return wrap(rotated_re), wrap(rotated_im)


def fft(samples, points):
    values = list(samples)
    stages = points.bit_length() - 1
    for stage in range(stages):
        span = points >> stage
        half = span // 2
        result = list(values)
        for base in range(0, points, span):
            for n in range(half):
                a_re, a_im = values[base + n]
                c_re, c_im = values[base + n + half]
                result[base + n] = (wrap((a_re + c_re) >> 1), wrap((a_im + c_im) >> 1))
                difference = (wrap((a_re - c_re) >> 1), wrap((a_im - c_im) >> 1))
                if n:
                    difference = rotate(*difference, n << stage, points)
                result[base + n + half] = difference
        values = result
    return values


def bit_reverse(index, bits):
    return int(format(index, f"0{bits}b")[::-1], 2) if bits else 0


# ============================================================================
# Stimulus
# ============================================================================
class Stream:
    def __init__(self, points, generator):
        self.points = points
        self.random = generator
        self.cycles = []
        self.frames = []

    def drive(self, reset=0, valid=0, first=0, done=0, tag=0, re_value=0, im_value=0, scan=0):
        word = (scan << 45) | (reset << 44) | (valid << 43) | (first << 42) | (done << 41)
        word |= (tag & 0x1FF) << 32 | (re_value & 0xFFFF) << 16 | (im_value & 0xFFFF)
        self.cycles.append(word)

    def idle(self, count, noise=False):
        for _ in range(count):
            if noise:
                self.drive(first=self.random.getrandbits(1), done=self.random.getrandbits(1),
                           tag=self.random.getrandbits(TAG_WIDTH),
                           re_value=self.random.getrandbits(16), im_value=self.random.getrandbits(16))
            else:
                self.drive()

    def reset(self, count):
        for _ in range(count):
            self.drive(reset=1)

    def scan(self, count):
        for _ in range(count):
            self.drive(scan=1)

    def frames_of(self, frames):
        for index, samples in enumerate(frames):
            for p, (re_value, im_value) in enumerate(samples):
                done = int(p == self.points - 1)
                tag = self.random.getrandbits(TAG_WIDTH)
                self.drive(valid=1, first=int(index == 0 and p == 0), done=done, tag=tag,
                           re_value=re_value, im_value=im_value)
            self.frames.append((tag, list(samples)))

    def pulse(self, frames, remainder=0, shape="random", cut=None):
        samples = self.points * frames + remainder
        frame = []
        for p in range(samples):
            if cut is not None and p == cut:
                return
            re_value, im_value = self.sample(shape, p)
            position = p % self.points
            done = int(position == self.points - 1)
            tag = self.random.getrandbits(TAG_WIDTH)
            self.drive(valid=1, first=int(p == 0), done=done, tag=tag,
                       re_value=re_value, im_value=im_value)
            frame.append((re_value, im_value))
            if done:
                self.frames.append((tag, frame))
                frame = []

    def sample(self, shape, p):
        pick = self.random
        if shape == "random":
            return pick.randint(-32768, 32767), pick.randint(-32768, 32767)
        if shape == "small":
            return pick.randint(-40, 40), pick.randint(-40, 40)
        if shape == "extreme":
            return pick.choice((-32768, 32767)), pick.choice((-32768, 32767))
        if shape == "negative":
            return -32768, -32768
        if shape == "impulse":
            return (32767, -32768) if p % self.points == 0 else (0, 0)
        if shape == "tone":
            angle = 2 * math.pi * 5 * p / self.points
            return round(32767 * math.cos(angle)), round(-32767 * math.sin(angle))
        raise ValueError(shape)


def boundary_frames(points):
    """Frames whose quarter-turn stage meets parts near 2^14 + k 2^15.

    That value is the rounding edge of x * 32767 / 2^15. A frame of period 4
    passes its four values unchanged to the quarter-turn stage, where the
    difference at n = 1 is (value[1] - value[3]) / 2, so the edge is set up
    directly rather than left to one sample in 2^15.
    """
    frames = []
    for one, three in ((32767, -1), (-32768, 0), (32767, -3), (32767, 1), (-32768, 1)):
        period = [(1234, -4321), (one, -three), (-777, 555), (three, one)]
        frames.append([period[p % 4] for p in range(points)])
    return frames


def build(points, seed, pulses):
    stream = Stream(points, random.Random(seed))
    gap = 2 * points
    pick = stream.random

    # directed pulses
    stream.reset(4)
    stream.idle(10)
    stream.pulse(4)
    stream.idle(gap)
    stream.pulse(1)
    stream.idle(5 * points)
    stream.pulse(2, remainder=17)
    stream.idle(gap + 3, noise=True)
    stream.pulse(0, remainder=points - 1)
    stream.idle(gap)
    for shape in ("extreme", "negative", "impulse", "tone", "small"):
        stream.pulse(2, shape=shape)
        stream.idle(gap)
    stream.pulse(3, cut=points + 20)
    stream.reset(3)
    stream.idle(gap)
    stream.pulse(2)
    stream.idle(gap)
    stream.pulse(2)
    stream.reset(2)
    stream.idle(gap, noise=True)
    stream.pulse(1)
    stream.idle(points // 2)
    stream.reset(1)
    stream.idle(gap)
    stream.scan(10)
    stream.idle(gap)

    # rounding edges, as one pulse
    stream.frames_of(boundary_frames(points))
    stream.idle(gap)

    # random pulses
    for _ in range(pulses):
        frames = pick.randint(0, 4)
        remainder = pick.choice((0, 0, 1, pick.randint(1, points - 1), points - 1))
        if frames == 0 and remainder == 0:
            frames = 1
        shape = pick.choice(("random", "random", "extreme", "small"))
        stream.pulse(frames, remainder=remainder, shape=shape)
        stream.idle(gap + pick.choice((0, 0, 1, pick.randint(0, 3 * points))), noise=pick.random() < 0.3)

    stream.idle(3 * points)
    return stream


# ============================================================================
# Files
# ============================================================================
def default_points(root):
    text = (root / "rtl" / "dfb.sv").read_text()
    found = re.search(r"parameter\s+int\s+N\s*=\s*(\d+)", text)
    if not found:
        raise SystemExit("parameter N not found in rtl/dfb.sv")
    return int(found.group(1))


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", type=int)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pulses", type=int, default=24)
    parser.add_argument("--output", type=pathlib.Path, default=root / "tests" / "cases")
    arguments = parser.parse_args()
    points = arguments.points or default_points(root)
    bits = points.bit_length() - 1
    stream = build(points, arguments.seed, arguments.pulses)

    arguments.output.mkdir(parents=True, exist_ok=True)
    stimulus = [f"{word:012x}" for word in stream.cycles]
    (arguments.output / "fft_stimulus.hex").write_text("\n".join(stimulus) + "\n")

    expected = []
    for tag, frame in stream.frames:
        spectrum = fft([(wrap(re_value), wrap(im_value)) for re_value, im_value in frame], points)
        for index, (re_value, im_value) in enumerate(spectrum):
            word = tag << 48 | bit_reverse(index, bits) << 40
            word |= (re_value & 0x3FFFF) << 18 | (im_value & 0x3FFFF)
            expected.append(f"{word:015x}")
    (arguments.output / "fft_expect.hex").write_text("\n".join(expected) + "\n")


if __name__ == "__main__":
    main()
