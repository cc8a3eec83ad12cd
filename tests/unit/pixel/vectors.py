"""Stimulus and expected results of the pixel side unit tests, from the reference model."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import pcs_pixel as px  # noqa: E402

LINE_PERIOD = 375
PCT_LOW = 13
PCT_HIGH = 243


def write_hex(path, values, digits):
    with open(path, 'w') as handle:
        for value in values:
            handle.write('%0*x\n' % (digits, value & ((1 << (4 * digits)) - 1)))


def run_line(rng, low, high):
    """A line of long runs of equal pixels, so that increments meet in the pipeline."""
    line = []
    while len(line) < px.WIDTH:
        value = rng.randrange(low, high)
        line.extend([value] * rng.choice([1, 1, 2, 3, 8, 20]))
    return line[:px.WIDTH]


def line_starts(rng, count, first=0, limit=300):
    """Line start cycles of both cameras.

    Each camera keeps at least one line period between its lines, and camera B's offset
    from camera A stays within the limit, moving by a random walk with stretches where
    both cameras are aligned to the cycle.
    """
    a_starts, b_starts = [], []
    a_cycle, b_cycle = first, first
    for line in range(count):
        a_starts.append(a_cycle)
        b_starts.append(b_cycle)
        offset = b_cycle - a_cycle
        phase = (line // 8) % 3
        target = (0, limit, -limit)[phase]
        step = rng.randrange(0, 120)
        if offset < target:
            b_cycle += LINE_PERIOD + min(step, target - offset)
            a_cycle += LINE_PERIOD
        elif offset > target:
            a_cycle += LINE_PERIOD + min(step, offset - target)
            b_cycle += LINE_PERIOD
        else:
            a_cycle += LINE_PERIOD
            b_cycle += LINE_PERIOD
    return a_starts, b_starts


# HISTOGRAM

def histogram_vectors(out, period=4, lines=45, seed=11, longest=False):
    rng = random.Random(seed)
    if longest:
        # The longest period of equal pixels fills one bin to 65,520 without a wrap.
        # Lines follow closely, since only the period's end needs the full line time.
        period = px.PERIOD_LIMIT
        lines = 2 * period + 3
        lines_a = [[200] * px.WIDTH for _ in range(lines)]
        lines_b = [[50] * px.WIDTH for _ in range(lines)]
        lines_b[period + 5] = [60] * px.WIDTH
        a_starts = []
        cycle = 600
        for n in range(lines):
            a_starts.append(cycle)
            cycle += 2 * LINE_PERIOD if n % (period + 1) >= period - 2 else 100
        b_starts = list(a_starts)
    else:
        lines_a = [run_line(rng, 40, 220) for _ in range(lines)]
        lines_b = [run_line(rng, 10, 160) for _ in range(lines)]
        lines_b[7] = [77] * px.WIDTH
        # Aligned stretches send two pixels a cycle into the queues.
        a_starts, b_starts = line_starts(rng, lines, first=600)
    results = px.histogram_periods(lines_a, lines_b, period, PCT_LOW, PCT_HIGH)

    write_hex(os.path.join(out, 'hist_a.hex'), [p for line in lines_a for p in line], 2)
    write_hex(os.path.join(out, 'hist_b.hex'), [p for line in lines_b for p in line], 2)
    write_hex(os.path.join(out, 'hist_start.hex'), [a << 32 | b for a, b in zip(a_starts, b_starts)], 16)
    counts = []
    expected = []
    for result in results:
        counts.extend(a << 16 | b for a, b in zip(result['counts_a'], result['counts_b']))
        expected.extend([px.percentiles_word(result['percentiles']), result['gain'],
                         result['offset'] & 0x3FF])
    write_hex(os.path.join(out, 'hist_counts.hex'), counts, 8)
    gains = px.b_line_gains(lines, results, period)
    write_hex(os.path.join(out, 'hist_line_gain.hex'), [g << 10 | (o & 0x3FF) for g, o in gains], 6)
    write_hex(os.path.join(out, 'hist_expected.hex'), expected, 8)
    with open(os.path.join(out, 'hist_config.txt'), 'w') as handle:
        handle.write('%d %d %d\n' % (period, lines, len(results)))
    return results


# BLEND

def blend_vectors(out, seed=5, lanes=2, steady=False):
    rng = random.Random(seed)
    sizes = [40, 40, 30]
    frames_a = [[[rng.randrange(256) for _ in range(px.WIDTH)] for _ in range(size)] for size in sizes]
    frames_b = [[[rng.randrange(256) for _ in range(px.WIDTH)] for _ in range(size)] for size in sizes]
    # Camera B's second frame is cut after 20 lines by a reset of its FIFO.
    cut_frame, cut_line = 1, 20
    frames_b_sent = [frames_b[0], frames_b[1][:cut_line], frames_b[2]]

    # Line start cycles, with a gap of two line periods between frames.
    a_starts, b_starts = [], []
    first = 800
    for frame_index, size in enumerate(sizes):
        if steady:
            # Both cameras at the full line rate, camera B late, early and aligned by
            # the whole offset bound.
            offset = (300, -300, 0)[frame_index]
            a_part = [first + 300 + n * LINE_PERIOD for n in range(size)]
            b_part = [start + offset for start in a_part]
        else:
            a_part, b_part = line_starts(rng, size, first=first)
        a_starts.extend(a_part)
        b_starts.extend(b_part)
        first = max(a_part[-1], b_part[-1]) + 3 * LINE_PERIOD
    b_starts_sent = []
    index = 0
    for frame_index, size in enumerate(sizes):
        for line in range(size):
            if frame_index != cut_frame or line < cut_line:
                b_starts_sent.append(b_starts[index])
            index += 1

    # B is discarding from the cut until its next frame start.
    first_of = [sum(sizes[:k]) for k in range(len(sizes))]
    resync_on = b_starts[first_of[cut_frame] + cut_line - 1] + 100
    resync_off = b_starts[first_of[cut_frame + 1]] - 10

    # Gain and offset per line of camera B, changed every 9 lines.
    gains = []
    for index in range(len(b_starts_sent)):
        block = index // 9
        gains.append(((256, 0), (300, -20), (200, 40), (256, 0), (512, -128))[block % 5])

    # Estimates: (frame, trigger line, dx, dy), sent 600 cycles after the later
    # camera's trigger line ends.
    shifts = [(0, 6, -16, -8), (0, 14, 15, 8), (0, 26, -1, 3), (1, 4, 1, -2),
              (1, 16, 0, 12), (1, 30, 7, -5), (2, 3, -5, -12), (2, 15, 3, 1)]
    if steady:
        # dy = -7 up to the end of frames 0 and 2, so that their last lines wait for B
        # lines beyond the frame until camera A's frame has ended.
        shifts = [(0, 6, -16, -8), (1, 4, 15, 8), (1, 16, -1, 3), (2, 3, -5, -12)]
    estimates = []
    estimate_cycles = []
    for frame, line, dx, dy in shifts:
        position = first_of[frame] + line
        end = max(a_starts[position], b_starts[position]) + px.WIDTH
        estimate_cycles.append(end + 600 if lanes == 2 else end + 1200)
        estimates.append((frame, line, dx, dy, False))

    expected = px.expected_output(frames_a, [frames_b[0], frames_b[1][:cut_line], frames_b[2]],
                                  estimates, b_gains=gains, lanes=lanes)

    # Output lines with the source of B for the latency check.
    flat_a = [p for frame in frames_a for line in frame for p in line]
    flat_b = [p for line in [l for f in frames_b_sent for l in f] for p in line]
    write_hex(os.path.join(out, 'blend_a.hex'), flat_a, 2)
    write_hex(os.path.join(out, 'blend_b.hex'), flat_b, 2)
    a_first = []
    for size in sizes:
        a_first.extend([1] + [0] * (size - 1))
    b_first = []
    for frame_index, frame in enumerate(frames_b_sent):
        b_first.extend([1] + [0] * (len(frame) - 1))
    write_hex(os.path.join(out, 'blend_a_start.hex'), [c << 1 | f for c, f in zip(a_starts, a_first)], 8)
    write_hex(os.path.join(out, 'blend_b_start.hex'), [c << 1 | f for c, f in zip(b_starts_sent, b_first)], 8)
    write_hex(os.path.join(out, 'blend_gain.hex'), [g << 10 | (o & 0x3FF) for g, o in gains], 6)
    write_hex(os.path.join(out, 'blend_estimate.hex'),
              [c << 32 | (line << 16) | ((dx & 0x1F) << 8) | (dy & 0x1F)
               for c, (frame, line, dx, dy, _) in zip(estimate_cycles, estimates)], 16)

    # Expected lines: pixels, then a word with the B source line's index in camera B's
    # delivery order (or all ones), dx and dy.
    b_index = {}
    index = 0
    for frame_index, frame in enumerate(frames_b_sent):
        for line in range(len(frame)):
            b_index[(frame_index, line)] = index
            index += 1
    words = []
    for frame, line, pixels, dx, dy in expected:
        source = b_index.get((frame, line - dy), 0xFFFF) if 0 <= line - dy else 0xFFFF
        words.extend(pixels)
        words.append(source << 16 | (dx & 0xFF) << 8 | (dy & 0xFF))
    write_hex(os.path.join(out, 'blend_expected.hex'), words, 8)
    with open(os.path.join(out, 'blend_config.txt'), 'w') as handle:
        handle.write('%d %d %d %d %d %d\n' % (len(flat_a) // px.WIDTH, len(flat_b) // px.WIDTH,
                                             len(estimates), len(expected), resync_on, resync_off))
    return expected


# INPUT UNIT

def input_vectors(out, seed=3):
    """A camera stream with frames, junk after lines, a short line, idle gaps and resets.

    A reset of either side is made mid-line once the FIFO has delivered everything
    before it, so it acts on the model like an abort mark in that place.
    """
    rng = random.Random(seed)
    entries = []
    stream = []

    def add_line(pixels, frame_start, gap, reset_at=None, reset_kind=0):
        for column, pixel in enumerate(pixels):
            kind = 0
            if column == reset_at:
                entries.append((0, False, False, True))
                kind = reset_kind
            entries.append((pixel, column == 0, frame_start and column == 0, False))
            stream.append((gap if column == 0 else rng.choice([0, 0, 0, 1]), kind,
                           frame_start and column == 0, column == 0, pixel))

    def pixels(count=48):
        return [rng.randrange(256) for _ in range(count)]

    # A line before the first frame start is discarded.
    add_line(pixels(), False, 30)
    for frame in range(5):
        for line in range(9 if frame != 1 else 6):
            reset_at, kind = None, 0
            if (frame, line) == (2, 4):
                reset_at, kind = 30, 1
            if (frame, line) == (3, 2):
                reset_at, kind = 10, 2
            add_line(pixels(), line == 0, rng.randrange(20, 200), reset_at, kind)
            if rng.random() < 0.2:
                entries.append((rng.randrange(256), False, False, False))
                stream.append((0, 0, False, False, entries[-1][0]))
        if frame == 1:
            # A short line: abandoned, then discarded until the next frame start.
            add_line(pixels(20), False, 50)
            add_line(pixels(), False, 50)
    accepted, events = px.input_unit(entries)
    lines = px.accepted_lines(entries)

    write_hex(os.path.join(out, 'input_stream.hex'),
              [gap << 12 | kind << 10 | frame << 9 | line << 8 | pixel
               for gap, kind, frame, line, pixel in stream], 5)
    write_hex(os.path.join(out, 'input_pixels.hex'),
              [number << 17 | line_end << 16 | frame_start << 15 | line_start << 14 | column << 8 | data
               for data, column, number, line_start, frame_start, line_end in accepted], 8)

    # Row pairs in the order the buffer gives them.
    pair_words = []
    pairs = 0
    frame_lines = []
    for frame_start, number, line in lines:
        if frame_start:
            frame_lines = []
        frame_lines.append((number, line))
        if number % 2 == 1 and len(frame_lines) >= 2 and frame_lines[-2][0] == number - 1:
            even, odd = frame_lines[-2][1], frame_lines[-1][1]
            pair_words.append(number // 2)
            for re, im in px.read_pair(even, odd):
                pair_words.append((re & 0xFFFF) << 16 | (im & 0xFFFF))
            pairs += 1
    write_hex(os.path.join(out, 'input_pairs.hex'), pair_words, 8)
    with open(os.path.join(out, 'input_config.txt'), 'w') as handle:
        handle.write('%d %d %d\n' % (len(stream), len(accepted), pairs))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--lanes', type=int, default=2)
    parser.add_argument('--steady', action='store_true')
    parser.add_argument('--longest', action='store_true')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    histogram_vectors(args.out, longest=args.longest)
    blend_vectors(args.out, lanes=args.lanes, steady=args.steady)
    input_vectors(args.out)


if __name__ == '__main__':
    main()
