"""Bit-exact reference model of the Siarnaq-PCS data path."""

import numpy as np

import pcs_cross_power as cp
import pcs_fft as fft
import pcs_window as win

SIZE = win.SIZE
HALF = win.HALF
COLUMN_ORDER = [0, HALF] + list(range(1, HALF))


# ROW AND COLUMN PASSES

def row_pass(even_line, odd_line):
    re, im = win.pack_pair(even_line, odd_line)
    return fft.fft_lane(re, im)


def column_spectra(ring):
    """Column spectra C[k, l] of one camera's 32-line window, k = 0 to 16."""
    unpacked = [win.unpack(z_re, z_im) for z_re, z_im in ring]
    spectrum_re = np.zeros((HALF + 1, SIZE), dtype=np.int64)
    spectrum_im = np.zeros((HALF + 1, SIZE), dtype=np.int64)
    for k in COLUMN_ORDER:
        column_re = np.zeros(SIZE, dtype=np.int64)
        column_im = np.zeros(SIZE, dtype=np.int64)
        for row in range(SIZE):
            x_re, x_im = unpacked[row // 2][row % 2]
            column_re[row], column_im[row] = win.along_track(x_re[k], x_im[k], row)
        spectrum_re[k], spectrum_im[k] = fft.fft_lane(column_re, column_im)
    return spectrum_re, spectrum_im


# CROSS-POWER AND INVERSE PASSES

def cross_power_spectrum(spectrum_a, spectrum_b):
    r_re = np.zeros((HALF + 1, SIZE), dtype=np.int64)
    r_im = np.zeros((HALF + 1, SIZE), dtype=np.int64)
    for k in COLUMN_ORDER:
        for l in range(SIZE):
            a = (int(spectrum_a[0][k, l]), int(spectrum_a[1][k, l]))
            b = (int(spectrum_b[0][k, l]), int(spectrum_b[1][k, l]))
            r_re[k, l], r_im[k, l] = cp.cross_power(a, b)
    return r_re, r_im


def inverse_passes(r_re, r_im):
    r_words = win.r_words(r_re, r_im)
    g_re = np.zeros((HALF, SIZE), dtype=np.int64)
    g_im = np.zeros((HALF, SIZE), dtype=np.int64)
    for k in range(HALF):
        lane_re, lane_im = fft.fft_lane(*win.r_column(r_words, k), inverse=True)
        for n in range(SIZE):
            g_re[k, n], g_im[k, n] = win.g_value(lane_re[n], lane_im[n])
    g_words = win.g_words(g_re, g_im)
    surface = np.zeros((SIZE, SIZE), dtype=np.int64)
    saturated = 0
    for n in range(HALF):
        h_re, h_im, count = win.i2_row_input(g_words, n)
        saturated += count
        lane_re, lane_im = fft.fft_lane(h_re, h_im, inverse=True)
        surface[n] = lane_re
        surface[n + HALF] = lane_im
    return surface, r_words, g_words, saturated


# PEAK AND NEIGHBOURHOOD

def neighbourhood(surface_words, row, column):
    return [win.surface_value(surface_words, row_index, column_index)
            for row_index, column_index in cp.neighbourhood_positions(row, column)]


# ESTIMATE

def camera_ring(lines):
    return [row_pass(lines[2 * m], lines[2 * m + 1]) for m in range(HALF)]


def estimate(lines_a, lines_b):
    """Run one estimate on the 32-line windows of both cameras."""
    spectrum_a = column_spectra(camera_ring(lines_a))
    spectrum_b = column_spectra(camera_ring(lines_b))
    r_re, r_im = cross_power_spectrum(spectrum_a, spectrum_b)
    surface, r_words, g_words, saturated = inverse_passes(r_re, r_im)
    row, column, value = cp.peak_search(surface.tolist())
    words = win.surface_words(surface)
    values = neighbourhood(words, row, column)
    return {
        "dx": cp.to_signed5(column),
        "dy": cp.to_signed5(row),
        "row": row,
        "column": column,
        "peak": int(value),
        "no_estimate": value <= 0,
        "values": values,
        "surface": surface,
        "r": (r_re, r_im),
        "r_words": r_words,
        "g_words": g_words,
        "i2_saturated": saturated,
        "spectra": (spectrum_a, spectrum_b),
        "windows": (lines_a, lines_b),
    }


# FLOAT REFERENCES

def float_windows(lines):
    pixels = np.asarray(lines, dtype=float)[:SIZE, win.FIRST_COLUMN:win.FIRST_COLUMN + SIZE]
    weights = win.WINDOW.astype(float)
    return (pixels - 128) * weights[None, :] * weights[:, None] / 256


SURFACE_SCALE = 256 * 63


def float_correlation(lines_a, lines_b):
    """2-D phase correlation in floating point, on the same windows and zero rule."""
    spectrum_a = np.fft.fft2(float_windows(lines_a)) / (SIZE * SIZE)
    spectrum_b = np.fft.fft2(float_windows(lines_b)) / (SIZE * SIZE)
    product = (spectrum_a * np.conj(spectrum_b)).T
    keep = (np.abs(product.real) >= cp.ZERO_LIMIT) | (np.abs(product.imag) >= cp.ZERO_LIMIT)
    magnitude = np.where(keep, np.abs(product), 1.0)
    normalized = np.where(keep, product / magnitude, 0)
    return np.real(np.fft.ifft2(normalized)).T * SURFACE_SCALE


def float_inverse(r_re, r_im):
    """Unpacked inverse of the model's own R, extended to k = 17 to 31 by symmetry."""
    full = np.zeros((SIZE, SIZE), dtype=complex)
    full[:HALF + 1] = r_re + 1j * r_im
    for k in range(HALF + 1, SIZE):
        full[k] = np.conj(full[SIZE - k, (-np.arange(SIZE)) % SIZE])
    return np.real(np.fft.ifft2(full)).T * 256 * 1.0


# PLACEHOLDER PIXEL SIDE

def blend_line(line_a, line_b, dx, gain, offset):
    out = np.array(line_a, dtype=np.int64)
    if line_b is None:
        return out
    first, last = max(0, dx), win.WIDTH - 1 + min(0, dx)
    for column in range(first, last + 1):
        b = (int(gain) * int(line_b[column - dx]) + 128) // 256 + offset
        b = min(255, max(0, b))
        weight = (256 * (column - first)) // max(1, last - first)
        out[column] = (int(line_a[column]) * (256 - weight) + b * weight + 128) // 256
    return out


def percentile(counts, fraction):
    total = int(sum(counts))
    target = (total * fraction + 255) // 256
    running = 0
    for value, count in enumerate(counts):
        running += int(count)
        if running >= max(1, target):
            return value
    return 255


def gain_offset(low_a, high_a, low_b, high_b):
    span_b = max(1, high_b - low_b)
    gain = min(4095, ((high_a - low_a) * 256 + span_b // 2) // span_b)
    offset = max(-512, min(511, low_a - (gain * low_b + 128) // 256))
    return gain, offset


# SYSTEM

CORE_PS = 13333
CROSSING_CYCLES = 6
ESTIMATE_CYCLES = {2: 1300, 1: 2600}
REGISTER_RESET = {0x004: 0x7, 0x010: 1024, 0x014: 0xF30D, 0x018: 0x100}


class Line:
    def __init__(self, start, frame_start, pixels):
        self.start = int(start)
        self.frame_start = bool(frame_start)
        self.pixels = np.asarray(pixels, dtype=np.int64)


class Case:
    def __init__(self, name, lanes=2, line_period=375, offset=0,
                 pixel_ps=(11764, 11764)):
        self.name = name
        self.lanes = lanes
        self.line_period = line_period
        self.offset = offset
        self.pixel_ps = pixel_ps
        self.lines = ([], [])
        self.writes = []
        self.resets = []

    def line_end(self, camera, index):
        pixels_ps = win.WIDTH * self.pixel_ps[camera]
        return self.lines[camera][index].start + -(-pixels_ps // CORE_PS) + CROSSING_CYCLES


class Camera:
    def __init__(self):
        self.frame = []
        self.discarding = True


class Results:
    def __init__(self):
        self.packets = []
        self.triggers = []
        self.output = []
        self.histogram = []
        self.last_cycle = 0


class System:
    def __init__(self, case):
        self.case = case
        self.step = 4 if case.lanes == 2 else 8
        self.registers = dict(REGISTER_RESET)
        self.cameras = (Camera(), Camera())
        self.busy_until = 0
        self.sequence = 0
        self.pending = []
        self.shift = (0, 0)
        self.applied_dy = 0
        self.output_line = 0
        self.results = Results()

    def events(self):
        items = []
        for camera in (0, 1):
            for index in range(len(self.case.lines[camera])):
                items.append((self.case.line_end(camera, index), camera, index))
        return sorted(items)

    def run(self):
        for cycle, camera, index in self.events():
            self.line_end(cycle, camera, index)
        return self.results

    def line_end(self, cycle, camera, index):
        line = self.case.lines[camera][index]
        state = self.cameras[camera]
        if line.frame_start:
            state.frame = []
            state.discarding = False
        if state.discarding:
            return
        state.frame.append(index)
        self.trigger(cycle, camera)
        if camera == 0:
            self.blend(cycle)

    def trigger(self, cycle, camera):
        count = len(self.cameras[camera].frame)
        if count != len(self.cameras[1 - camera].frame):
            return
        if count < SIZE or (count - SIZE) % self.step:
            return
        if not self.registers[0x004] & 1 or cycle < self.busy_until:
            return
        if any(state.discarding for state in self.cameras):
            return
        window_a = [self.case.lines[0][i].pixels for i in self.cameras[0].frame[count - SIZE:]]
        window_b = [self.case.lines[1][i].pixels for i in self.cameras[1].frame[count - SIZE:]]
        result = estimate(window_a, window_b)
        packet = cp.estimate_packet(self.sequence, result)
        self.sequence += 1
        self.busy_until = cycle + ESTIMATE_CYCLES[self.case.lanes]
        self.results.packets.append(packet)
        self.results.triggers.append((camera, self.cameras[camera].frame[-1], False, result))
        self.pending.append((cycle + ESTIMATE_CYCLES[self.case.lanes], result))

    def blend(self, cycle):
        while self.pending and self.pending[0][0] <= cycle:
            _, result = self.pending.pop(0)
            if not result["no_estimate"]:
                self.shift = (result["dx"], max(-7, min(7, result["dy"])))
        dx, target = self.shift
        self.applied_dy += max(-1, min(1, target - self.applied_dy))
        frame_a = self.cameras[0].frame
        frame_b = self.cameras[1].frame
        y = len(frame_a) - 1
        source = y - self.applied_dy
        b_index = frame_b[source] if 0 <= source < len(frame_b) else None
        line_a = self.case.lines[0][frame_a[y]].pixels
        line_b = self.case.lines[1][b_index].pixels if b_index is not None else None
        gain = self.registers[0x018] & 0xFFF
        offset = (self.registers[0x018] >> 16) & 0x3FF
        offset = offset - 1024 if offset & 0x200 else offset
        pixels = blend_line(line_a, line_b, dx, gain, offset)
        self.results.output.append({
            "frame_start": y == 0, "marked": False, "line": y, "dx": dx, "dy": self.applied_dy,
            "gain": self.registers[0x018], "a_index": frame_a[y], "b_index": b_index,
            "pixels": pixels})
        self.results.last_cycle = max(self.results.last_cycle, cycle)
