"""Writes the transform engine's unit-test stimulus and expected estimates from the reference model."""

import argparse
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import pcs_model as model  # noqa: E402
import pcs_scene as scene  # noqa: E402

LINE_PERIOD = 375
FIRST_START = 200
SIZE = 32

# Each frame has its own shift. The peaks land on the lane boundaries and wrap rows
# and columns of the surface (rows 0, 15, 16 and 31, columns 0 and 31).
FRAMES = [
    (3, -2),
    (-1, 15),
    (0, 0),
    (2, -1),
    (-1, -16),
]


def hex_word(value, digits):
    return format(value & ((1 << (4 * digits)) - 1), "0{}x".format(digits))


def write(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(hex_word(word, digits) + "\n")


def frame_lines(lanes):
    return SIZE + (4 if lanes == 2 else 8)


def build(lanes, offset, seed):
    step = 4 if lanes == 2 else 8
    count = frame_lines(lanes)
    timing = ([], [])
    pixels = ([], [])
    expected = []
    start = FIRST_START
    for number, (dx, dy) in enumerate(FRAMES):
        web = scene.Web(seed + number, count + 40, blur=0.25)
        lines_a = scene.camera_lines(web, count, None, 1.5, seed * 7 + 2 * number + 1)
        lines_b = scene.camera_lines(web, count, lambda y: (dx, dy), 1.5, seed * 7 + 2 * number + 2)
        for index in range(count):
            begin = start + index * LINE_PERIOD
            flag = 1 << 31 if index == 0 else 0
            timing[0].append(flag | (begin + max(0, -offset)))
            timing[1].append(flag | (begin + max(0, offset)))
            pixels[0].extend(int(p) for p in lines_a[index])
            pixels[1].extend(int(p) for p in lines_b[index])
        for lines in range(SIZE, count + 1, step):
            result = model.estimate(lines_a[lines - SIZE:lines], lines_b[lines - SIZE:lines])
            expected.append((lines - 1) | (result["row"] << 16) | (result["column"] << 24))
            expected.extend(result["values"])
        start += count * LINE_PERIOD + 1500
    return timing, pixels, expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=2)
    parser.add_argument("--offset", type=int, default=120)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    timing, pixels, expected = build(args.lanes, args.offset, args.seed)
    write(os.path.join(args.out, "lines_a.hex"), [len(timing[0])] + timing[0], 8)
    write(os.path.join(args.out, "lines_b.hex"), [len(timing[1])] + timing[1], 8)
    write(os.path.join(args.out, "pixels_a.hex"), pixels[0], 2)
    write(os.path.join(args.out, "pixels_b.hex"), pixels[1], 2)
    estimates = len(expected) // 10
    write(os.path.join(args.out, "expected.hex"), [estimates] + expected, 8)
    print("{} estimates, lines per frame {}".format(estimates, frame_lines(args.lanes)))


if __name__ == "__main__":
    main()
