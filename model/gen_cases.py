"""Write the top-level testbench cases from the reference model."""

import argparse
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import pcs_model as model
import pcs_scene as scene

SETUP_WORDS = 64
LINE_PERIOD = 375
FIRST_START = 512
GAP_LINES = 40
RESET_WINDOW = 64


# STIMULUS

def add_lines(case, camera, lines, first_start, period=LINE_PERIOD, frame_start=True):
    for index, pixels in enumerate(lines):
        start = first_start + index * period
        case.lines[camera].append(model.Line(start, frame_start and index == 0, pixels))
    return first_start + len(lines) * period


def pair(case, web, count, shifts=None, start=FIRST_START, offset=None, frame_start=True,
         seed=0, noise=1.5, first_row=scene.ORIGIN_ROW):
    """Both cameras on one web, B offset by `offset` cycles, A at `start`."""
    offset = case.offset if offset is None else offset
    lines_a = scene.camera_lines(web, count, None, noise, seed * 2 + 1, first_row)
    lines_b = scene.camera_lines(web, count, shifts, noise, seed * 2 + 2, first_row)
    add_lines(case, 0, lines_a, start, case.line_period, frame_start)
    add_lines(case, 1, lines_b, start + offset, case.line_period, frame_start)
    return start + count * case.line_period


def constant(dx, dy):
    return lambda y: (dx, dy)


def steps(*changes):
    """Shift that takes (dx, dy) from line `first` on, for each (first, dx, dy)."""
    def shift(y):
        current = (0, 0)
        for first, dx, dy in changes:
            if y >= first:
                current = (dx, dy)
        return current
    return shift


def patched_web(seed, rows, centres, radius=5.0):
    """A web whose texture is strong only where both windows of an estimate see it."""
    web = scene.Web(seed, rows, blur=0.3)
    envelope = np.zeros_like(web.level)
    y, x = np.mgrid[0:web.level.shape[0], 0:web.level.shape[1]]
    for row, column in centres:
        across = (x - column + x.shape[1] / 2) % x.shape[1] - x.shape[1] / 2
        envelope = np.maximum(envelope, np.exp(-((y - row) ** 2 + across ** 2) / (2 * radius ** 2)))
    mean = web.level.mean()
    web.level = mean + (web.level - mean) * (0.1 + 0.9 * envelope)
    return web


def overlap_centre(window_first, dx, dy):
    """Web row and column between the centres of A's and B's windows."""
    row = scene.ORIGIN_ROW + window_first + 15.5 + dy / 2
    column = scene.ORIGIN_COLUMN + model.win.FIRST_COLUMN + 15.5 + dx / 2
    return row, column


# CASES

def workload(lanes=2):
    case = model.Case("workload" if lanes == 2 else "workload_lanes1", lanes)
    web = scene.Web(11, 160, blur=0.25)
    web.dark_strip(70, 10)
    shifts = steps((0, 3, -2), (44, 2, 1))
    pair(case, web, 72, shifts, offset=120, seed=1)
    return case


CASES = {
    "workload": workload,
    "workload_lanes1": lambda: workload(1),
}


# FILES

def signed(value, bits):
    return value & ((1 << bits) - 1)


def write_words(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{int(word):0{digits}x}\n")


def setup_words(case, results):
    words = [0] * SETUP_WORDS
    words[0] = 1
    words[1] = case.lanes
    words[2] = case.line_period
    words[3] = signed(case.offset, 32)
    words[4], words[5] = case.pixel_ps
    words[6] = results.last_cycle
    if len(case.writes) > 16 or len(case.resets) > 3:
        raise ValueError(f"{case.name}: too many register writes or resets")
    words[7] = len(case.writes)
    for i, (cycle, address, data) in enumerate(case.writes):
        words[8 + 3 * i:11 + 3 * i] = [cycle, address, data]
    words[56] = len(case.resets)
    for i, (cycle, domains) in enumerate(case.resets):
        words[57 + 2 * i] = cycle
        words[58 + 2 * i] = domains | (RESET_WINDOW << 8)
    return words


def write_case(case, results, directory):
    os.makedirs(directory, exist_ok=True)

    def path(name):
        return os.path.join(directory, name)

    write_words(path("setup.hex"), setup_words(case, results), 8)
    for camera, letter in ((0, "a"), (1, "b")):
        lines = case.lines[camera]
        write_words(path(f"cam_{letter}_lines.hex"),
                    [len(lines)] + [(line.frame_start << 31) | line.start for line in lines], 8)
        write_words(path(f"cam_{letter}_pixels.hex"),
                    np.concatenate([line.pixels for line in lines]), 2)

    write_words(path("estimates.hex"),
                [len(results.packets)] + [w for packet in results.packets for w in packet], 8)
    write_words(path("estimate_triggers.hex"),
                [len(results.triggers)] + [(camera << 31) | (marked << 30) | index
                                           for camera, index, marked, _ in results.triggers], 8)

    words = [len(results.output)]
    for line in results.output:
        b_index = 0xFFFF if line["b_index"] is None else line["b_index"]
        words += [(line["frame_start"] << 31) | (line["marked"] << 30) | line["line"],
                  (signed(line["dx"], 8) << 24) | (signed(line["dy"], 8) << 16),
                  line["gain"],
                  (b_index << 16) | line["a_index"]]
    write_words(path("output_lines.hex"), words, 8)
    write_words(path("output_pixels.hex"),
                np.concatenate([line["pixels"] for line in results.output])
                if results.output else [], 2)

    words = [len(results.histogram)]
    for period in results.histogram:
        words += [period["percentiles"], period["gain"], period["read_cycle"]]
    write_words(path("histogram.hex"), words, 8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", help="where the case directories are written")
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args()
    for name in arguments.cases or CASES:
        case = CASES[name]()
        results = model.System(case).run()
        write_case(case, results, os.path.join(arguments.directory, name))
        shifts = [(r["dx"], r["dy"]) for _, _, _, r in results.triggers]
        print(f"{name}: {len(results.packets)} estimates {shifts}, "
              f"{len(results.output)} output lines, {len(results.histogram)} histogram periods")
    return 0


if __name__ == "__main__":
    sys.exit(main())
