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
MAX_RESETS = 64
MAX_STALLS = 4
LINE_PERIOD = 375
SUFFIX = {1: "", 2: "_lanes2"}
FIRST_START = 512
FRAME_GAP = 5 * LINE_PERIOD


# STIMULUS

def add_lines(case, camera, lines, first_start, period=LINE_PERIOD, frame_start=True):
    for index, pixels in enumerate(lines):
        start = first_start + index * period
        case.lines[camera].append(model.Line(start, frame_start and index == 0, pixels))
    return first_start + len(lines) * period


def pair(case, web, count, shifts=None, start=FIRST_START, offset=None, frame_start=True,
         seed=0, noise=1.5, first_row=scene.ORIGIN_ROW, response=(1.0, 0.0)):
    """Both cameras on one web, B offset by `offset` cycles, A at `start`."""
    offset = case.offset if offset is None else offset
    lines_a = scene.camera_lines(web, count, None, noise, seed * 2 + 1, first_row)
    lines_b = scene.camera_lines(web, count, shifts, noise, seed * 2 + 2, first_row, response)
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

def workload(lanes):
    case = model.Case("workload" + SUFFIX[lanes], lanes, offset=120)
    web = scene.Web(11, 160, blur=0.25)
    web.dark_strip(70, 10)
    pair(case, web, 72, steps((0, 3, -2), (44, 2, 1)), seed=1)
    return case


def idle(lanes):
    case = model.Case("idle" + SUFFIX[lanes], lanes, offset=100)
    web = scene.Web(12, 160, blur=0.3)
    lines_a = scene.camera_lines(web, 48, None, 1.5, 1)
    lines_b = scene.camera_lines(web, 48, constant(-2, 3), 1.5, 2)

    # both run, both stop, A alone, B alone, both again
    restart_a = add_lines(case, 0, lines_a[:36], FIRST_START) + 4000
    add_lines(case, 1, lines_b[:36], FIRST_START + case.offset)
    restart_b = add_lines(case, 0, lines_a[36:40], restart_a, frame_start=False) + 2000
    both = add_lines(case, 1, lines_b[36:40], restart_b, frame_start=False) + 1000
    add_lines(case, 0, lines_a[40:], both, frame_start=False)
    add_lines(case, 1, lines_b[40:], both + case.offset, frame_start=False)
    return case


def dy_limits(lanes):
    case = model.Case("dy_limits" + SUFFIX[lanes], lanes, offset=150)
    web = scene.Web(13, 200, blur=0.3)
    pair(case, web, 88, steps((0, 1, -8), (36, 1, 8), (52, 1, 11), (66, 1, -12)), seed=3)
    return case


def offset(name, cycles, lanes):
    case = model.Case(name + SUFFIX[lanes], lanes, offset=cycles)
    web = scene.Web(14 if cycles > 0 else 15, 160, blur=0.25)
    pair(case, web, 60, steps((0, -3, 4), (36, 4, -5)), seed=4)
    return case


def patched(name, lanes, values, windows, count, seed, offset=100):
    """Shifts (dx, dy) that hold from the given window's first line on, each with its patch."""
    case = model.Case(name + SUFFIX[lanes], lanes, offset=offset)
    centres = [overlap_centre(window - model.SIZE, dx, dy) for (dx, dy), window in zip(values, windows)]
    web = patched_web(seed, 200, centres)
    boundaries = [0] + [(windows[i] + windows[i + 1]) // 2 - 16 for i in range(len(windows) - 1)]
    pair(case, web, count, steps(*[(first, dx, dy) for first, (dx, dy) in zip(boundaries, values)]),
         seed=seed)
    return case


def dx_edges(lanes):
    return patched("dx_edges", lanes, [(-16, 1), (-1, 1), (1, 1), (15, 1)], [32, 48, 64, 80], 88, 16)


def peak_edges(lanes):
    """Rows 15 and 16 need a frame each, because B's lines that match A's are 16 lines away."""
    case = model.Case("peak_edges" + SUFFIX[lanes], lanes, offset=100)
    start = FIRST_START
    for seed, (dx, dy) in ((17, (-1, -16)), (18, (0, 15))):
        web = patched_web(seed, 200, [overlap_centre(0, dx, dy)])
        # With one lane the result of line 31 comes seven line periods later, and the next
        # frame's line 0 must end after it.
        start = pair(case, web, 34, constant(dx, dy), start, seed=seed) + FRAME_GAP
    web = scene.Web(19, 200, blur=0.3)
    pair(case, web, 40, steps((0, 0, -1), (20, -1, 0)), start, seed=19)
    return case


def stripes(lanes):
    case = model.Case("stripes" + SUFFIX[lanes], lanes, offset=80)
    web = scene.Web(18, 160)
    web.stripes(texture=4.0)
    pair(case, web, 48, constant(3, 2), seed=5, noise=0.8)
    return case


def shift_change(lanes):
    case = model.Case("shift_change" + SUFFIX[lanes], lanes, offset=-90)
    web = scene.Web(19, 200, blur=0.3)
    pair(case, web, 88, steps((0, 2, 0), (30, 2, 5), (50, 2, -3), (66, 2, 6)), seed=6)
    return case


def fold(lanes):
    case = model.Case("fold" + SUFFIX[lanes], lanes, offset=150)
    web = scene.Web(20, 160, blur=0.45)
    pair(case, web, 48, constant(4.5, 3), seed=7)
    return case


def runs_line(rng, value_range=(20, 230), lengths=(6, 14)):
    """A line made of runs of equal pixels."""
    line = []
    while len(line) < scene.WIDTH:
        line += [int(rng.integers(*value_range))] * int(rng.integers(*lengths))
    return np.array(line[:scene.WIDTH], dtype=np.int64)


def histogram(lanes):
    case = model.Case("histogram" + SUFFIX[lanes], lanes, offset=0)
    case.writes.append((0, model.HIST_PERIOD, 16))
    rng = np.random.default_rng(21)
    lines_a, lines_b = [], []

    # uniform web, A at mid-grey so that both estimates see no energy
    for value_b in [128] * 12 + [150] * 24:
        lines_a.append(np.full(scene.WIDTH, 128, dtype=np.int64))
        lines_b.append(np.full(scene.WIDTH, value_b, dtype=np.int64))

    # runs of equal pixels, B darker and flatter
    for _ in range(18):
        line = runs_line(rng)
        lines_a.append(line)
        lines_b.append(scene.quantize(0.8 * line + 20))

    # textured web with B's own response
    web = scene.Web(21, 120, blur=0.3)
    lines_a += scene.camera_lines(web, 26, None, 1.5, 41)
    lines_b += scene.camera_lines(web, 26, constant(1, -2), 1.5, 42, response=(0.75, 30.0))
    add_lines(case, 0, lines_a, FIRST_START)
    add_lines(case, 1, lines_b, FIRST_START)
    return case


def hist_limit(lanes):
    case = model.Case("hist_limit" + SUFFIX[lanes], lanes, line_period=160, offset=0)
    case.writes += [(0, model.CTRL, 0x6), (0, model.HIST_PERIOD, 2000)]
    count = 1368
    lines_a = [np.full(scene.WIDTH, 77, dtype=np.int64)] * count
    web = scene.Web(22, 64, blur=0.3)
    lines_b = scene.camera_lines(web, count, None, 1.5, 43)

    # The next period starts at the nominal line period, so that it follows the scan.
    period_end = model.pixel.PERIOD_LIMIT + 1
    for camera, lines in ((0, lines_a), (1, lines_b)):
        after = add_lines(case, camera, lines[:period_end], FIRST_START, case.line_period)
        add_lines(case, camera, lines[period_end:], after - case.line_period + LINE_PERIOD,
                  frame_start=False)
    return case


# HISTOGRAM PERIODS AND SETTINGS

def two_levels(low, high):
    """24 pixels at each of two levels, in turn."""
    return np.array([low, high] * (scene.WIDTH // 2), dtype=np.int64)


def uneven_lines(case, camera, levels, count, start, cut=None):
    """One frame of two-level lines 390 to 420 cycles apart. A cut line sends 6 pixels,
    and the next line starts 16 cycles after it."""
    for index in range(count):
        length = 6 if index == cut else None
        case.lines[camera].append(model.Line(start, index == 0, two_levels(*levels), length))
        start += 16 if index == cut else 390 + (index * 13) % 31
    return start


DISCARD_SCENES = [((0x30, 0x90), (0x1E, 0x3C)), ((0x3B, 0xA4), (0x50, 0xC8))]


def hist_discard(name, lanes, counts, cut=None, reset=None):
    """Two frames of a scene each at HIST_PERIOD = 1, with camera A's line `cut` cut
    short or camera B reset in its line `reset` of the first frame. The frames' lengths
    let the run end after both cameras' line P."""
    case = model.Case(name + SUFFIX[lanes], lanes, line_period=405, offset=100)
    case.writes += [(0, model.CTRL, 0x4), (0, model.HIST_PERIOD, 1), (0, model.HIST_PCT, 0x8180)]
    start = FIRST_START
    for frame, (levels_a, levels_b) in enumerate(DISCARD_SCENES):
        following = uneven_lines(case, 0, levels_a, counts[frame], start, cut if frame == 0 else None)
        uneven_lines(case, 1, levels_b, counts[frame], start + case.offset)
        if frame == 0 and reset is not None:
            case.resets.append((case.lines[1][reset].start + 12, model.PIX_B_RESET))
        start = following + LINE_PERIOD
    return case


def hist_period_write(lanes):
    """HIST_PERIOD changes from 6 to 2 between camera B's line P and camera A's."""
    case = model.Case("hist_period_write" + SUFFIX[lanes], lanes, line_period=400, offset=-144)
    case.writes += [(0, model.CTRL, 0x4), (0, model.HIST_PERIOD, 6), (0, model.HIST_PCT, 0x8180)]
    for camera, levels in ((0, [(0x30, 0x90), (0x3B, 0xA4)]), (1, [(0x1E, 0x3C), (0x50, 0xC8)])):
        lines = [two_levels(*levels[0])] * 10 + [two_levels(*levels[1])] * 14
        add_lines(case, camera, lines, FIRST_START + camera * case.offset, case.line_period)

    # 317 cycles after camera A ends line P - 1 of the first period
    line_end = case.arrival(0, 5)[1]
    case.writes.append((line_end + 317 - model.WRITE_CYCLES, model.HIST_PERIOD, 2))
    return case


# Cycles from the scan's take of HIST_PCT to each period's write as the model places it.
# The steps of 4 cycles from 20 on meet the thresholds at every pixel clock phase.
PCT_WRITE_DELAYS = (-24, -16, -8, 0, 8, 16, 20, 24, 28, 32, 36, 40, 48)


def hist_pct_write(lanes):
    """One HIST_PCT write a period, 0xF00F and 0x0FF0 in turn, swept across the scan's
    take of the settings."""
    case = model.Case("hist_pct_write" + SUFFIX[lanes], lanes, line_period=400, offset=40)
    case.writes += [(0, model.CTRL, 0x4), (0, model.HIST_PERIOD, 1), (0, model.HIST_PCT, 0x0FF0)]
    count = 30
    ramp_a = 10 + 5 * np.arange(scene.WIDTH)
    ramp_b = 5 + 4 * np.arange(scene.WIDTH)
    add_lines(case, 0, [ramp_a] * count, FIRST_START, case.line_period)
    add_lines(case, 1, [ramp_b] * count, FIRST_START + case.offset, case.line_period)
    for write, delay in enumerate(PCT_WRITE_DELAYS):
        take = case.arrival(1, 2 * (write + 1))[1]
        setting = 0xF00F if write % 2 == 0 else 0x0FF0
        case.writes.append((take + delay - model.WRITE_CYCLES, model.HIST_PCT, setting))
    return case


def resets(name, domains, lanes):
    """One frame before each reset, and a frame after the last."""
    case = model.Case(name + SUFFIX[lanes], lanes, offset=100)
    start = FIRST_START
    for frame, reset in enumerate(domains + [None]):
        web = scene.Web(30 + frame, 120, blur=0.3)
        following = pair(case, web, 38, constant(frame - 2, 2 - frame), start, seed=30 + frame)
        if reset is not None:
            line_start = start + 36 * case.line_period
            if reset == model.PIX_B_RESET:
                line_start += case.offset
            case.resets.append((line_start + 12, reset))
        start = following + 2 * LINE_PERIOD
    return case


# CAMERA RESETS AGAINST AN ESTIMATE

PIXEL_CYCLE_PS = 13333      # pixel clocks at clk_core's frequency
PASS_OFFSET = -12           # camera A ends its lines 12 cycles after camera B
PASS_FRAME = 32             # lines a frame, one trigger at line 31


def reset_pass(name, lanes, camera, delays, offset=PASS_OFFSET):
    """One frame for each delay d, in which the camera is reset d cycles after the last
    pixel of its line 31 reaches the pins. Camera B sees camera A's web unshifted, so
    every estimate gives the shift that the blender already holds."""
    case = model.Case(name + SUFFIX[lanes], lanes, offset=offset,
                      pixel_ps=(PIXEL_CYCLE_PS, PIXEL_CYCLE_PS))
    case.reset_window = 0
    start = FIRST_START
    for frame, delay in enumerate(delays):
        web = scene.Web(50 + frame, 80, blur=0.3)
        following = pair(case, web, PASS_FRAME, None, start, seed=50 + frame)

        # The bench drives a line's first pixel at the second pixel clock edge after its
        # start cycle, so the last pixel is at the pins about 48 cycles after it.
        pins = case.lines[camera][-1].start + model.win.WIDTH
        case.resets.append((pins + delay, model.PIX_B_RESET if camera else model.PIX_A_RESET))
        start = following
    return case


def shift_after_reset(lanes):
    """Camera A is reset after its line 34, while the result of trigger line 31 is on its
    way, and a stall holds output lines 28 on until after that result."""
    case = model.Case("shift_after_reset" + SUFFIX[lanes], lanes, line_period=377, offset=15)
    case.writes.append((0, model.CTRL, 0x3))
    web = scene.Web(60, 120, blur=0.3)
    following = pair(case, web, 40, constant(3, -3), seed=60)
    web = scene.Web(61, 80, blur=0.3)
    pair(case, web, 8, None, following, seed=61)

    # Camera B, the later camera, ends line 31 at the trigger and line 34 before the
    # reset. The stall ends after the one-lane result, so both lane counts share it.
    later = case.arrival(1, 34)[1]
    case.resets.append((later + 30, model.PIX_A_RESET))
    result = case.arrival(1, 31)[1] + max(model.RESULT_CYCLES.values())
    case.stalls.append((case.arrival(0, 28)[1] - 20, result + 200))
    return case


BUILDERS = {
    "workload": workload,
    "idle": idle,
    "dy_limits": dy_limits,
    "offset_a_leads": lambda lanes: offset("offset_a_leads", 300, lanes),
    "offset_b_leads": lambda lanes: offset("offset_b_leads", -300, lanes),
    "dx_edges": dx_edges,
    "peak_edges": peak_edges,
    "stripes": stripes,
    "shift_change": shift_change,
    "fold": fold,
    "histogram": histogram,
    "hist_limit": hist_limit,
    "hist_cut": lambda lanes: hist_discard("hist_cut", lanes, (8, 9), cut=4),
    "hist_camera_reset": lambda lanes: hist_discard("hist_camera_reset", lanes, (8, 8), reset=5),
    "hist_period_write": hist_period_write,
    "hist_pct_write": hist_pct_write,
    "resets": lambda lanes: resets("resets", [model.PIX_A_RESET, model.PIX_B_RESET,
                                              model.CFG_RESET], lanes),
    "pass_reset_later": lambda lanes: reset_pass("pass_reset_later", lanes, 0,
                                                 range(-1, 60, 6)),
    "pass_reset_earlier": lambda lanes: reset_pass("pass_reset_earlier", lanes, 1,
                                                   range(5, 42, 6)),
    "shift_after_reset": shift_after_reset,
    "resets_together": lambda lanes: resets("resets_together", [model.CORE_RESET, model.CORE_RESET
                                                                | model.CFG_RESET
                                                                | model.PIX_A_RESET
                                                                | model.PIX_B_RESET], lanes),
}
CASES = {name + SUFFIX[lanes]: (lambda build=build, lanes=lanes: build(lanes))
         for lanes in (1, 2) for name, build in BUILDERS.items()}


# Shifts (dx, dy) that each case must measure, so that a scene that drifts is caught
EXPECTED = {
    "workload": {(3, -2), (2, 1)},
    "idle": {(-2, 3)},
    "pass_reset_later": {(0, 0)},
    "pass_reset_earlier": {(0, 0)},
    "shift_after_reset": {(3, -3)},
    "dy_limits": {(1, -8), (1, 8), (1, 11), (1, -12)},
    "offset_a_leads": {(-3, 4), (4, -5)},
    "offset_b_leads": {(-3, 4), (4, -5)},
    "dx_edges": {(-16, 1), (-1, 1), (1, 1), (15, 1)},
    "peak_edges": {(-1, -16), (0, 15), (0, -1), (-1, 0)},
    "stripes": {(3, 2)},
    "shift_change": {(2, 0), (2, 5), (2, -3), (2, 6)},
    "fold": {(4, 3)},
    "histogram": {(0, 0), (1, -2)},
}
ONLY_EXPECTED = {"stripes", "fold"}


def check_shifts(name, results):
    measured = {(r["dx"], r["dy"]) for _, _, _, r in results.triggers if not r["no_estimate"]}
    base = name.removesuffix(SUFFIX[2])
    expected = EXPECTED.get(base, set())
    if not expected <= measured:
        raise ValueError(f"{name}: shifts {sorted(expected - measured)} never measured")
    if base in ONLY_EXPECTED and measured != expected:
        raise ValueError(f"{name}: unexpected shifts {sorted(measured - expected)}")


def check_output(name, results):
    """Every output line once and in order, and the applied dy moving by one line at most."""
    previous = None
    for line in results.output:
        if previous is not None:
            if line["a_index"] <= previous["a_index"]:
                raise ValueError(f"{name}: output line {line['a_index']} repeated or out of order")
            if not line["frame_start"] and line["line"] != previous["line"] + 1:
                raise ValueError(f"{name}: output line {previous['line'] + 1} dropped")
            if abs(line["dy"] - previous["dy"]) > 1 and not line["frame_start"]:
                raise ValueError(f"{name}: dy jumps at output line {line['a_index']}")
        previous = line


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
    if len(case.writes) > 16 or len(case.resets) > MAX_RESETS or len(case.stalls) > MAX_STALLS:
        raise ValueError(f"{case.name}: too many register writes, resets or stalls")
    if len(results.histogram) + sum(period["other"] != (period["percentiles"], period["gain"])
                                    for period in results.histogram) > 32:
        raise ValueError(f"{case.name}: too many histogram records")
    words[7] = len(case.writes)
    for i, (cycle, address, data) in enumerate(case.writes):
        words[8 + 3 * i:11 + 3 * i] = [cycle, address, data]
    words[56] = len(case.resets)
    if len(case.resets) <= 3:
        words[57:57 + 2 * len(case.resets)] = reset_words(case)
    words[63] = len(case.stalls)
    return words


def reset_words(case):
    return [word for cycle, domains in case.resets
            for word in (cycle, domains | (case.reset_window << 8))]


def write_case(case, results, directory):
    os.makedirs(directory, exist_ok=True)

    def path(name):
        return os.path.join(directory, name)

    write_words(path("setup.hex"), setup_words(case, results), 8)
    if len(case.resets) > 3:
        write_words(path("resets.hex"), [len(case.resets)] + reset_words(case), 8)
    if case.stalls:
        write_words(path("stalls.hex"),
                    [len(case.stalls)] + [cycle for stall in case.stalls for cycle in stall], 8)
    for camera, letter in ((0, "a"), (1, "b")):
        lines = case.lines[camera]
        write_words(path(f"cam_{letter}_lines.hex"),
                    [len(lines)] + [(line.frame_start << 31) | ((line.length if line.cut else 0) << 24)
                                    | line.start for line in lines], 8)
        write_words(path(f"cam_{letter}_pixels.hex"),
                    np.concatenate([line.pixels for line in lines]), 2)

    write_words(path("estimates.hex"),
                [len(results.packets)] + [w for packet in results.packets for w in packet], 8)
    write_words(path("estimate_triggers.hex"),
                [len(results.triggers)] + [(camera << 31) | (marked << 30)
                                           | ((number in results.optional) << 29) | index
                                           for number, (camera, index, marked, _)
                                           in enumerate(results.triggers)], 8)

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

    # A period that a register write leaves open has a second record with its other outcome.
    words = []
    for period in results.histogram:
        other = period["other"] != (period["percentiles"], period["gain"])
        words += [period["percentiles"], period["gain"], (other << 31) | period["read_cycle"]]
        if other:
            words += [*period["other"], period["read_cycle"]]
    write_words(path("histogram.hex"), [len(words) // 3] + words, 8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", help="where the case directories are written")
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args()
    for name in arguments.cases or CASES:
        case = CASES[name]()
        results = model.System(case).run()
        check_shifts(name, results)
        check_output(name, results)
        write_case(case, results, os.path.join(arguments.directory, name))
        shifts = [(r["dx"], r["dy"]) for _, _, _, r in results.triggers]
        print(f"{name}: {len(results.packets)} estimates {shifts}, "
              f"{len(results.output)} output lines, {len(results.histogram)} histogram periods")
    return 0


if __name__ == "__main__":
    sys.exit(main())
