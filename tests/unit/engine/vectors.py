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


def build(lanes, offset, seed, gap):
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
        start += count * LINE_PERIOD + gap
    return timing, pixels, expected


# CASES OF THE TOP-LEVEL TESTBENCH

CTRL_ADDRESS = 0x004
NO_LINE = 0xFFFF


def read_words(path):
    with open(path) as handle:
        return [int(word, 16) for word in handle.read().split()]


def from_case(directory, lanes):
    """Stimulus and expected estimates of a case that has no reset and keeps CTRL."""
    setup = read_words(os.path.join(directory, "setup.hex"))
    if setup[1] != lanes:
        raise SystemExit("{} assumes LANES = {}".format(directory, setup[1]))
    writes = [setup[9 + 3 * i] for i in range(setup[7])]
    if setup[56] or CTRL_ADDRESS in writes:
        raise SystemExit("{} resets the block or writes CTRL".format(directory))
    timing = tuple(read_words(os.path.join(directory, name))
                   for name in ("cam_a_lines.hex", "cam_b_lines.hex"))
    pixels = tuple(read_words(os.path.join(directory, name))
                   for name in ("cam_a_pixels.hex", "cam_b_pixels.hex"))
    packets = read_words(os.path.join(directory, "estimates.hex"))
    triggers = read_words(os.path.join(directory, "estimate_triggers.hex"))
    expected = []
    for number in range(packets[0]):
        words = packets[1 + 7 * number:8 + 7 * number]
        camera, index = triggers[1 + number] >> 31, triggers[1 + number] & 0xFFFFFF
        first = max(i for i in range(index + 1) if timing[camera][1 + i] >> 31)
        line = index - first if not triggers[1 + number] >> 30 & 1 else NO_LINE
        row, column = (words[1] >> 16) & 0x1F, (words[1] >> 24) & 0x1F
        expected.append(line | (row << 16) | (column << 24))
        for word in words[2:6]:
            expected.extend([word >> 16, word & 0xFFFF])
        expected.append(words[6] >> 16)
    return (timing[0][1:], timing[1][1:]), pixels, expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", help="take a case of the top-level testbench instead")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=2)
    parser.add_argument("--offset", type=int, default=120)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--gap", type=int, default=1500, help="idle cycles between frames")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.case:
        timing, pixels, expected = from_case(args.case, args.lanes)
    else:
        timing, pixels, expected = build(args.lanes, args.offset, args.seed, args.gap)
    write(os.path.join(args.out, "lines_a.hex"), [len(timing[0])] + timing[0], 8)
    write(os.path.join(args.out, "lines_b.hex"), [len(timing[1])] + timing[1], 8)
    write(os.path.join(args.out, "pixels_a.hex"), pixels[0], 2)
    write(os.path.join(args.out, "pixels_b.hex"), pixels[1], 2)
    estimates = len(expected) // 10
    write(os.path.join(args.out, "expected.hex"), [estimates] + expected, 8)
    print("{} estimates, {} and {} lines".format(estimates, len(timing[0]), len(timing[1])))


if __name__ == "__main__":
    main()
