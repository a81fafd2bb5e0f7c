#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_cases.py
# Testbench vectors from the reference model
# ------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tdls_model as model

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

SOURCE_FILE = 0
SOURCE_FEEDBACK = 1

# ==================================================================
# Images
# ==================================================================


def scene(rng, width, height, white_blocks=0):
    """Gradient with bright patches, dark patches and noise."""
    front_width = 4 * width
    front_height = 4 * height
    patches = []
    for _ in range(max(2, width * height // 16)):
        x0 = rng.randrange(front_width)
        y0 = rng.randrange(front_height)
        patches.append((x0, y0, x0 + rng.randrange(2, 24), y0 + rng.randrange(2, 12),
                        rng.choice((0, 0x0400, 0xC000, 0xFFFF))))
    pixels = []
    for y in range(front_height):
        line = []
        for x in range(front_width):
            base = (x * 40000 // front_width + y * 20000 // front_height) & 0xFFFF
            channels = [base, (base * 3) >> 2, (base + 0x2000) & 0xFFFF]
            for x0, y0, x1, y1, level in patches:
                if x0 <= x < x1 and y0 <= y < y1:
                    channels = [level, (level * 7) >> 3, level >> 1]
            channels = [max(0, min(65535, value + rng.randrange(-300, 300))) for value in channels]
            line.append(tuple(channels))
        pixels.append(line)
    for _ in range(white_blocks):
        row = rng.randrange(height)
        col = rng.randrange(width)
        level = rng.choice((65535, 65535, 65521, 65520, 65505, 65504))
        for y in range(4 * row, 4 * row + 4):
            for x in range(4 * col, 4 * col + 4):
                pixels[y][x] = (rng.randrange(level + 1), level, rng.randrange(level + 1))
    return pixels


def random_pixels(rng, width, height):
    return [[tuple(rng.randrange(65536) for _ in range(3)) for _ in range(4 * width)]
            for _ in range(4 * height)]


def flat_pixels(width, height, value):
    return [[(value, value, value)] * (4 * width) for _ in range(4 * height)]


def random_points(rng, width, height, high=False):
    points = []
    for _ in range(height):
        line = []
        for _ in range(width):
            if high:
                estimate = rng.choice((0, 1, 65535, 65534, 65528, 65527, rng.randrange(65536)))
                target = rng.choice((0, 4095, rng.randrange(4096)))
            else:
                estimate = rng.randrange(65536)
                target = rng.randrange(4096)
            line.append((rng.randrange(-2048, 2048), target, estimate))
        points.append(line)
    return points


def random_beats(rng, width, height):
    """Blur beats whose blur covers every leading-zero count, and zero."""
    beats = []
    for _ in range(height + 1):
        line = []
        for _ in range(width):
            blur = rng.randrange(65536) >> rng.randrange(17)
            if rng.randrange(8) == 0:
                blur = 0
            line.append((rng.randrange(4096), blur))
        beats.append(line)
    return beats


def random_kernel(rng):
    return tuple(rng.randrange(4096) for _ in range(5))


def spread_kernel(rng):
    """Taps of random magnitude, so that most sums stay below saturation."""
    return tuple(rng.randrange(1 << rng.randrange(1, 13)) for _ in range(5))


def scaled_points(rng, width, height, limit):
    return [[(rng.randrange(-2048, 2048), rng.randrange(4096), rng.randrange(limit)) for _ in range(width)]
            for _ in range(height)]


# ==================================================================
# Packing
# ==================================================================


def kernel_words(kernel):
    return [(kernel[1] << 16) | kernel[0], (kernel[3] << 16) | kernel[2], kernel[4]]


def beat_words(beats):
    return [model.pack_beat(beat) for line in beats for beat in line]


def write_hex(name, stream, words, digits):
    path = os.path.join(CASE_DIR, f"{name}_{stream}.hex")
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


# ==================================================================
# Cases
# ==================================================================


def make_case(name, width, height, passes=1, gain=model.DEFAULT_GAIN, floor=model.DEFAULT_FLOOR,
              kh=model.DEFAULT_KERNEL, kv=model.DEFAULT_KERNEL, stat_frames=(), engine_points=None,
              front_frames=(), rin_source=SOURCE_FILE, blur_source=SOURCE_FILE):
    """Write one case.

    stat_frames is a list of pixel frames for dma_spix. engine_points is
    the first pass's input, or None for no engine run. front_frames is a
    list of (pixels, beats) for dma_fpix and dma_blur. Returns the clip
    counts (full open, floor) of the engine run's last pass, or None.
    """
    engine = engine_points is not None
    clips = None
    config = [width, height, passes, gain, floor] + kernel_words(kh) + kernel_words(kv)
    config += [len(stat_frames), len(front_frames), int(engine), rin_source, blur_source]
    write_hex(name, "cfg", config, 8)

    # statistics
    if stat_frames:
        spix = []
        tgt = []
        for pixels in stat_frames:
            spix += [model.pack_pixel(pixel) for line in pixels for pixel in line]
            tgt += model.records(model.statistics(pixels, width, height))
        write_hex(name, "spix", spix, 12)
        write_hex(name, "tgt", tgt, 20)

    # engine
    if engine:
        results, beats = model.frame_passes(engine_points, width, height, passes, kh, kv, gain, floor)
        rout = []
        for points in results:
            rout += model.records(points)
        rout += model.blur_records(beats)
        if rin_source == SOURCE_FILE:
            write_hex(name, "rin", model.records(engine_points), 20)
        write_hex(name, "rout", rout, 20)
        clips = model.run_clip_counts(engine_points, results, width, height, kh, kv, floor)
        write_hex(name, "clipped", [sum(clips)], 8)

    # front solver
    if front_frames:
        fpix = []
        blur = []
        front = []
        rear = []
        for pixels, beats in front_frames:
            codes, cells = model.front_solver(pixels, beats, width, height)
            fpix += [model.pack_pixel(pixel) for line in pixels for pixel in line]
            blur += beat_words(beats)
            front += [model.pack_front(code) for line in codes for code in line]
            rear += [cell for line in cells for cell in line]
        write_hex(name, "fpix", fpix, 12)
        if blur_source == SOURCE_FILE:
            write_hex(name, "blur", blur, 8)
        write_hex(name, "front", front, 9)
        write_hex(name, "rear", rear, 3)
    return clips


def shown_frame(pixels, width, height, passes, kh=model.DEFAULT_KERNEL, kv=model.DEFAULT_KERNEL,
                gain=model.DEFAULT_GAIN, floor=model.DEFAULT_FLOOR):
    """A frame and the blur beats that its own passes give."""
    targets = model.statistics(pixels, width, height)
    _, beats = model.frame_passes(targets, width, height, passes, kh, kv, gain, floor)
    return (pixels, beats)


def main():
    os.makedirs(CASE_DIR, exist_ok=True)

    # full width, three frames in flight
    # The engine runs the reset pass count, so that it stays busy through
    # nearly all of both pixel frames, the span over which power is taken.
    rng = random.Random(1)
    width, height = 960, 3
    frame_a = scene(rng, width, height, white_blocks=8)
    frame_b = scene(rng, width, height)
    frame_c = scene(rng, width, height)
    make_case("workload", width, height, passes=model.DEFAULT_PASSES,
              stat_frames=[frame_a],
              engine_points=model.statistics(frame_b, width, height),
              front_frames=[shown_frame(frame_c, width, height, model.DEFAULT_PASSES)])

    # end to end, pixels to panels
    rng = random.Random(2)
    width, height = 16, 4
    frame = scene(rng, width, height, white_blocks=2)
    make_case("frame", width, height, passes=3,
              stat_frames=[frame],
              engine_points=model.statistics(frame, width, height),
              front_frames=[shown_frame(frame, width, height, 3)],
              rin_source=SOURCE_FEEDBACK, blur_source=SOURCE_FEEDBACK)

    # flat-field convergence
    width, height = 8, 4
    make_case("converge", width, height, passes=12, gain=0x400, floor=4,
              engine_points=[[(0, 1600, 800 * 16)] * width for _ in range(height)])

    # short case for use around resets, BIST and registers
    rng = random.Random(3)
    width, height = 8, 2
    make_case("small", width, height, passes=1,
              stat_frames=[scene(rng, width, height)],
              engine_points=model.statistics(scene(rng, width, height), width, height),
              front_frames=[shown_frame(scene(rng, width, height), width, height, 1)])

    # longer case for resets in mid-traffic
    rng = random.Random(4)
    width, height = 16, 4
    make_case("mid", width, height, passes=2,
              stat_frames=[scene(rng, width, height)],
              engine_points=model.statistics(scene(rng, width, height), width, height),
              front_frames=[shown_frame(scene(rng, width, height), width, height, 2)])

    # random stalls, two frames on each pixel stream
    rng = random.Random(5)
    width, height = 24, 6
    kernel = random_kernel(rng)
    make_case("stall", width, height, passes=2, gain=0x5A3, floor=0x120, kh=kernel,
              kv=model.DEFAULT_KERNEL,
              stat_frames=[scene(rng, width, height, 4), random_pixels(rng, width, height)],
              engine_points=random_points(rng, width, height),
              front_frames=[shown_frame(scene(rng, width, height), width, height, 2),
                            (random_pixels(rng, width, height), random_beats(rng, width, height))])

    # configuration written while a case runs, then used by the next
    rng = random.Random(6)
    width, height = 12, 3
    make_case("cfga", width, height, passes=2,
              stat_frames=[scene(rng, width, height)],
              engine_points=random_points(rng, width, height),
              front_frames=[shown_frame(scene(rng, width, height), width, height, 2)])
    width, height = 8, 5
    kh = random_kernel(rng)
    kv = random_kernel(rng)
    make_case("cfgb", width, height, passes=1, gain=0x300, floor=0x200, kh=kh, kv=kv,
              stat_frames=[scene(rng, width, height)],
              engine_points=random_points(rng, width, height),
              front_frames=[(random_pixels(rng, width, height), random_beats(rng, width, height))])

    # smallest size
    rng = random.Random(7)
    width, height = 4, 1
    make_case("edge_4x1", width, height, passes=2,
              stat_frames=[scene(rng, width, height, 1)],
              engine_points=random_points(rng, width, height),
              front_frames=[(random_pixels(rng, width, height), random_beats(rng, width, height))])

    # taller than the window, narrow
    width, height = 4, 11
    make_case("edge_4x11", width, height, passes=1,
              stat_frames=[scene(rng, width, height)],
              engine_points=random_points(rng, width, height),
              front_frames=[shown_frame(scene(rng, width, height), width, height, 1)])

    # wide and short
    width, height = 40, 2
    make_case("edge_40x2", width, height, passes=1, kh=random_kernel(rng), kv=random_kernel(rng),
              stat_frames=[random_pixels(rng, width, height)],
              engine_points=random_points(rng, width, height),
              front_frames=[(random_pixels(rng, width, height), random_beats(rng, width, height))])

    # full width, one row
    width, height = 960, 1
    make_case("edge_960x1", width, height, passes=1, gain=0xFFF, floor=0xFFF,
              engine_points=random_points(rng, width, height, high=True))

    # white blocks, full-scale estimates, large kernel and gain
    width, height = 8, 3
    full = (4095, 4095, 4095, 4095, 4095)
    white = flat_pixels(width, height, 65535)
    make_case("edge_sat", width, height, passes=2, gain=0xFFF, floor=0xFFF, kh=full, kv=full,
              stat_frames=[scene(rng, width, height, 12), white],
              engine_points=random_points(rng, width, height, high=True),
              front_frames=[(white, [[(4095, 0)] * width for _ in range(height + 1)]),
                            (random_pixels(rng, width, height), random_beats(rng, width, height))])

    # floor clipping and zero kernel taps
    width, height = 12, 4
    floor_clips = make_case("edge_floor", width, height, passes=3, gain=0x7FF, floor=0xFFF,
                            kh=(4095, 0, 0, 0, 0), kv=(2048, 1024, 0, 0, 0),
                            engine_points=random_points(rng, width, height, high=True))
    if min(floor_clips) == 0:
        sys.exit("gen_cases: edge_floor must clip at full open and at the floor in its last pass")

    # all-black frame, zero targets and blur, a reciprocal of one LSB
    width, height = 4, 2
    black = flat_pixels(width, height, 0)
    make_case("edge_black", width, height, passes=1,
              stat_frames=[black],
              engine_points=model.statistics(black, width, height),
              front_frames=[shown_frame(black, width, height, 1),
                            (random_pixels(rng, width, height), shown_frame(black, width, height, 1)[1])])

    # kernels with large taps on one side, every Booth digit of each tap
    # seen with both signs, and estimates small enough to stay clear of
    # saturation
    width, height = 8, 6
    make_case("kernel_a", width, height, passes=2, gain=0x5A5, floor=0x3C3,
              kh=(0x9B7, 0x2D1, 0x044, 0x171, 0x6E9), kv=(0x0F0, 0x1A0, 0x310, 0xA5A, 0x0C3),
              engine_points=scaled_points(rng, width, height, 15000))
    make_case("kernel_b", width, height, passes=2, gain=0xA5A, floor=0x0F0,
              kh=(0x0F0, 0xA5A, 0x1A0, 0x0C3, 0x310), kv=(0x9B7, 0x171, 0x6E9, 0x2D1, 0x044),
              engine_points=scaled_points(rng, width, height, 15000))
    for name in ("kernel_c", "kernel_d", "kernel_e", "kernel_f"):
        make_case(name, width, height, passes=2, gain=rng.randrange(4096), floor=rng.randrange(4096),
                  kh=spread_kernel(rng), kv=spread_kernel(rng),
                  engine_points=scaled_points(rng, width, height, 1 << rng.randrange(10, 17)))

    # many input rows after the first output row, for long output stalls
    rng = random.Random(8)
    width, height = 32, 16
    make_case("tall", width, height, passes=1,
              engine_points=random_points(rng, width, height))

    # flat field that settles in two passes at the largest gain, so that
    # the third pass clips nowhere
    width, height = 8, 4
    flat = [[(0, 1600, 800 * 16)] * width for _ in range(height)]
    flat_clips = make_case("flat", width, height, passes=3, gain=0xFFF, floor=4, engine_points=flat)
    if sum(model.clip_counts(flat, width, height)) == 0 or sum(flat_clips) != 0:
        sys.exit("gen_cases: the flat case must clip in its first pass and nowhere in its last")

    # blur pass alone
    rng = random.Random(9)
    width, height = 8, 3
    make_case("edge_blur", width, height, passes=0, engine_points=random_points(rng, width, height, high=True))

    write_readme()


def write_readme():
    text = """\
.. ------------------------------------------------------------------
.. README.rst
.. Generated testbench vectors
.. ------------------------------------------------------------------

Testbench vectors
=================

Every file in this folder is generated from the reference model by
``make cases``, which runs ``python3 model/gen_cases.py``. Do not edit
them by hand. Each case has a configuration file (``NAME_cfg.hex``) and
one file for each stream that it uses, one hexadecimal word a line in
stream order. The configuration holds W, H, PASSES, GAIN, FLOOR, the six
kernel registers, the numbers of statistics and front frames, whether the
engine runs, and whether the first pass and the blur stream are fed back
from the block's own outputs (1) or read from the case files (0). A case
that runs the engine also has ``NAME_clipped.hex``, the value that
``CLIPPED`` must read after its run.
"""
    with open(os.path.join(CASE_DIR, "README.rst"), "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
