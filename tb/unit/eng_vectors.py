#!/usr/bin/env python3
# ------------------------------------------------------------------
# eng_vectors.py
# Engine unit-test vectors from the reference model
# ------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import tdls_model as model  # noqa: E402

# ==================================================================
# Cases
# ==================================================================

# name, width, height, passes, kernel, gain, floor, gap %, stall %, points, sof fault
CASES = [
    ("w8h3",    8,   3, 2, "random",  None,  None,  30, 30, "random",  None),
    ("w4h1",    4,   1, 2, "random",  None,  None,  40, 40, "random",  None),
    ("w16h6",   16,  6, 3, "default", 0x800, 4,     25, 35, "targets", 37),
    ("w12h5",   12,  5, 1, "full",    0xFFF, 0xFFF, 20, 50, "extreme", None),
    ("w8h4p0",  8,   4, 0, "random",  None,  None,  10, 10, "random",  None),
    ("w20h9",   20,  9, 2, "random",  None,  None,  50, 20, "random",  None),
    ("w960h2",  960, 2, 1, "default", 0x800, 4,     0,  0,  "random",  None),
    ("w960h8",  960, 8, 1, "default", 0x800, 4,     0,  0,  "targets", None),
]


def kernel(kind, rng):
    if kind == "default":
        return model.DEFAULT_KERNEL
    if kind == "full":
        return (4095, 4095, 4095, 4095, 4095)
    return tuple(rng.randrange(4096) for _ in range(5))


def initial_points(kind, width, height, rng):
    points = []
    for _ in range(height):
        line = []
        for _ in range(width):
            if kind == "targets":
                target = rng.randrange(4096)
                line.append((0, target, 16 * target))
            elif kind == "extreme":
                target = rng.choice((0, 4095, rng.randrange(4096)))
                estimate = rng.choice((0, 1, 65535, 65534, rng.randrange(65536)))
                error = rng.choice((-2048, 2047, rng.randrange(-2048, 2048)))
                line.append((error, target, estimate))
            else:
                line.append((rng.randrange(-2048, 2048), rng.randrange(4096), rng.randrange(65536)))
        points.append(line)
    return points


def pack_kernel(taps):
    word = 0
    for k, tap in enumerate(taps):
        word |= tap << (12 * k)
    return word


# ==================================================================
# Files
# ==================================================================

def write_case(directory, case, rng, corrupt):
    name, width, height, passes, kind, gain, floor, gap, stall, start, sof_fault = case
    kh = kernel(kind, rng)
    kv = kernel(kind, rng)
    gain = rng.randrange(4096) if gain is None else gain
    floor = rng.randrange(4096) if floor is None else floor
    points = initial_points(start, width, height, rng)

    results, beats = model.frame_passes(points, width, height, passes, kh, kv, gain, floor)

    inputs = [points] + results
    records_in = []
    for image in inputs:
        records_in.extend(model.records(image))

    expected = []
    for image in results:
        for index, record in enumerate(model.records(image)):
            expected.append((0, index == 0, record))
    for index, record in enumerate(model.blur_records(beats)):
        expected.append((1, index == 0, record))

    # points whose residual is non-zero in the last correcting pass
    clipped = 0
    if passes > 0:
        last = inputs[passes - 1]
        estimates = [[point[2] for point in line] for line in last]
        blurred = model.blur_image(estimates, width, height, kh, kv, height)
        for r in range(height):
            for c in range(width):
                if model.residual(last[r][c][1], blurred[r][c], floor) != 0:
                    clipped += 1

    if corrupt:
        kind_bit, sof, record = expected[len(expected) // 2]
        expected[len(expected) // 2] = (kind_bit, sof, record ^ (1 << 5))

    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "cfg.hex"), "w") as handle:
        for value in (width, height, passes, gain, floor, pack_kernel(kh), pack_kernel(kv),
                      gap, stall, len(records_in), len(expected),
                      0xFFFFFFFF if sof_fault is None else sof_fault, clipped):
            handle.write(f"{value:x}\n")
    with open(os.path.join(path, "rin.hex"), "w") as handle:
        for record in records_in:
            handle.write(f"{record:020x}\n")
    with open(os.path.join(path, "rout.hex"), "w") as handle:
        for kind_bit, sof, record in expected:
            handle.write(f"{(kind_bit << 81) | (int(sof) << 80) | record:021x}\n")
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected record of the first case")
    parser.add_argument("--only", default=None)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    names = []
    for case in CASES:
        if arguments.only and case[0] != arguments.only:
            continue
        names.append(write_case(arguments.out, case, rng, arguments.corrupt))
        if arguments.corrupt:
            break
    with open(os.path.join(arguments.out, "cases.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
