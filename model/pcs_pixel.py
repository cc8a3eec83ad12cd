"""Pixel side reference: input line rules and window, histogram, gain and offset, blend."""

import math

WIDTH = 48
FIRST_COLUMN = 8
SIZE = 32
SLOTS = 21
DY_LIMIT = 7
SHIFT_DELAY = {2: 5, 1: 9}
PERIOD_LIMIT = 1365
UNITY_GAIN = 256
GAIN_LIMIT = 4095
OFFSET_LOW = -512
OFFSET_HIGH = 511


def clamp(value, low, high):
    return max(low, min(high, value))


# INPUT WINDOW

def window_table():
    return [math.floor(255 * math.sin(math.pi * (n + 0.5) / SIZE) ** 2 + 0.5)
            for n in range(SIZE)]


WINDOW = window_table()


def windowed_sample(pixel, column):
    return (pixel - 128) * WINDOW[column - FIRST_COLUMN]


def read_pair(even_line, odd_line):
    """rd_re and rd_im for rd_col = 0 to 31."""
    return [(windowed_sample(even_line[FIRST_COLUMN + n], FIRST_COLUMN + n),
             windowed_sample(odd_line[FIRST_COLUMN + n], FIRST_COLUMN + n))
            for n in range(SIZE)]


# INPUT LINE RULES

def input_unit(entries, resync=True):
    """Apply the line rules to FIFO entries in read order.

    Each entry is (data, line_start, frame_start, abort). Returns the accepted pixels as
    (data, column, line_number, line_start, frame_start, line_end) and the events
    ('overflow' or 'abandon', index of the entry).
    """
    pixels = []
    events = []
    column = None
    line_number = 0
    for index, (data, line_start, frame_start, abort) in enumerate(entries):
        if abort:
            events.append(('overflow', index))
            if column is not None:
                events.append(('abandon', index))
            column = None
            resync = True
            continue
        if frame_start:
            if column is not None:
                events.append(('abandon', index))
            resync = False
            line_number = 0
            column = 0
        elif resync:
            continue
        elif line_start:
            if column is not None:
                events.append(('abandon', index))
                column = None
                resync = True
                continue
            column = 0
        elif column is None:
            continue
        else:
            column += 1
        last = column == WIDTH - 1
        pixels.append((data, column, line_number, column == 0, frame_start, last))
        if last:
            column = None
            line_number = (line_number + 1) & 0xFFFF
    return pixels, events


def accepted_lines(entries):
    """Whole accepted lines as (frame_start, line_number, pixels)."""
    lines = []
    current = []
    for data, column, number, line_start, frame_start, line_end in input_unit(entries)[0]:
        if line_start:
            current = [frame_start, number, []]
        current[2].append(data)
        if line_end:
            lines.append(tuple(current))
    return lines


# HISTOGRAM

def percentile(counts, total, pct):
    threshold = max(1, (total * pct + 255) >> 8)
    cumulative = 0
    for value, count in enumerate(counts):
        cumulative += count
        if cumulative >= threshold:
            return value
    return len(counts) - 1


def gain_offset(low_a, high_a, low_b, high_b):
    if high_b <= low_b:
        gain = UNITY_GAIN
    elif high_a < low_a:
        gain = 0
    else:
        gain = min(GAIN_LIMIT, ((high_a - low_a) << 8) // (high_b - low_b))
    offset = clamp(low_a - ((low_b * gain + 128) >> 8), OFFSET_LOW, OFFSET_HIGH)
    return gain, offset


def apply_gain(pixel, gain, offset):
    return clamp(((pixel * gain + 128) >> 8) + offset, 0, 255)


def period_lines(count, period):
    """Indices of the counted lines of each period, within the offset bound."""
    stride = period + 1
    return [list(range(k * stride, k * stride + period))
            for k in range(count // stride + 1)
            if k * stride + period <= count]


def histogram_periods(lines_a, lines_b, period, pct_low, pct_high):
    """Results of every complete period.

    lines_a and lines_b are each camera's lines (lists of pixels, partial lines allowed)
    in the order the input unit delivers them after reset.
    """
    period = clamp(period, 1, PERIOD_LIMIT)
    results = []
    periods_a = period_lines(len(lines_a), period)
    periods_b = period_lines(len(lines_b), period)
    state = {'gain': UNITY_GAIN, 'offset': 0, 'percentiles': (0, 0, 0, 0)}
    for index in range(min(len(periods_a), len(periods_b))):
        counts_a = [0] * 256
        counts_b = [0] * 256
        for line in periods_a[index]:
            for pixel in lines_a[line]:
                counts_a[pixel] += 1
        for line in periods_b[index]:
            for pixel in lines_b[line]:
                counts_b[pixel] += 1
        total_a = sum(counts_a)
        total_b = sum(counts_b)
        if total_a and total_b:
            low_a = percentile(counts_a, total_a, pct_low)
            high_a = percentile(counts_a, total_a, pct_high)
            low_b = percentile(counts_b, total_b, pct_low)
            high_b = percentile(counts_b, total_b, pct_high)
            gain, offset = gain_offset(low_a, high_a, low_b, high_b)
            state = {'gain': gain, 'offset': offset,
                     'percentiles': (low_a, high_a, low_b, high_b)}
        results.append(dict(state, counts_a=counts_a, counts_b=counts_b))
    return results


def percentiles_word(percentiles):
    low_a, high_a, low_b, high_b = percentiles
    return low_a | high_a << 8 | low_b << 16 | high_b << 24


def b_line_gains(count, results, period):
    """(gain, offset) applied to each of camera B's lines, by index since reset."""
    stride = clamp(period, 1, PERIOD_LIMIT) + 1
    gains = []
    for index in range(count):
        done = min(index // stride, len(results))
        if done:
            gains.append((results[done - 1]['gain'], results[done - 1]['offset']))
        else:
            gains.append((UNITY_GAIN, 0))
    return gains


# BLEND

def overlap(dx):
    first = max(0, dx)
    last = WIDTH - 1 + min(0, dx)
    return first, last


def weight(column, dx):
    first, last = overlap(dx)
    span = last - first
    return ((column - first) * 256 + span // 2) // span


def blend_line(a_line, b_line, dx):
    """One output line from camera A's line and B' (None when missing)."""
    if b_line is None:
        return list(a_line)
    first, last = overlap(dx)
    out = []
    for column in range(WIDTH):
        if first <= column <= last:
            w = weight(column, dx)
            out.append((a_line[column] * (256 - w) + b_line[column - dx] * w + 128) >> 8)
        else:
            out.append(a_line[column])
    return out


class ShiftSchedule:
    """Applied shift per output line from the results queued in arrival order."""

    def __init__(self, lanes=2):
        self.delay = SHIFT_DELAY[lanes]
        self.dx = 0
        self.dy = 0
        self.target = 0
        self.queue = []

    def add(self, frame, trigger_line, dx, dy, no_estimate=False):
        if not no_estimate:
            self.queue.append((frame, trigger_line + self.delay, dx, clamp(dy, -DY_LIMIT, DY_LIMIT)))

    def due(self, frame, line):
        if not self.queue:
            return False
        start_frame, start_line = self.queue[0][:2]
        return frame > start_frame or (frame == start_frame and line >= start_line)

    def next_line(self, frame, line):
        if self.due(frame, line):
            _, _, self.dx, self.target = self.queue.pop(0)
        if self.dy < self.target:
            self.dy += 1
        elif self.dy > self.target:
            self.dy -= 1
        return self.dx, self.dy


def expected_output(frames_a, frames_b, estimates, b_gains=None, blend_enable=True, lanes=2):
    """Output lines of the pixel stream.

    frames_a and frames_b hold each camera's frames as lists of 48-pixel lines, frame i of
    camera B being the partner of frame i of camera A (None when camera B delivers no
    partner). estimates lists (frame, trigger_line, dx, dy, no_estimate) in the order of
    the results. The estimates must be listed so that each result precedes the output
    line at which it applies. b_gains gives (gain, offset) for each of camera B's lines in
    delivery order, default unity. blend_enable is a bool or a function of (frame, line).

    Returns (frame, line, pixels, dx, dy) for every output line.
    """
    schedule = ShiftSchedule(lanes)
    for estimate in estimates:
        schedule.add(*estimate)
    b_prime = []
    index = 0
    for frame in frames_b:
        lines = []
        for line in frame or []:
            gain, offset = b_gains[index] if b_gains else (UNITY_GAIN, 0)
            lines.append([apply_gain(pixel, gain, offset) for pixel in line])
            index += 1
        b_prime.append(lines if frame is not None else None)
    output = []
    for frame_index, frame in enumerate(frames_a):
        partner = b_prime[frame_index] if frame_index < len(b_prime) else None
        for line_index, a_line in enumerate(frame):
            dx, dy = schedule.next_line(frame_index, line_index)
            source = line_index - dy
            enabled = blend_enable(frame_index, line_index) if callable(blend_enable) else blend_enable
            b_line = None
            if enabled and partner is not None and 0 <= source < len(partner):
                b_line = partner[source]
            output.append((frame_index, line_index, blend_line(a_line, b_line, dx), dx, dy))
    return output


# SELF CHECK

def main():
    assert WINDOW[0] == 1 and WINDOW[15] == 254
    assert gain_offset(10, 200, 20, 210) == (256, -10)
    assert gain_offset(0, 0, 5, 5) == (256, -5)
    assert weight(max(0, -16), -16) == 0 and weight(31, -16) == 256
    line = [100] * WIDTH
    assert blend_line(line, [200] * WIDTH, 0)[-1] == 200
    assert blend_line(line, None, 3) == line
    print('pcs_pixel self check passed')


if __name__ == '__main__':
    main()
