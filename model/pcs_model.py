"""Bit-exact reference model of the Siarnaq-PCS data path."""

import copy
import heapq

import numpy as np

import pcs_cross_power as cp
import pcs_fft as fft
import pcs_pixel as pixel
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
    return np.real(np.fft.ifft2(full)).T * 256


# PIXEL SIDE

clamp = pixel.clamp


def gain_line(line, gain, offset):
    return np.array([pixel.apply_gain(int(value), gain, offset) for value in line], dtype=np.int64)


def blend(line_a, line_b, dx):
    b = None if line_b is None else [int(value) for value in line_b]
    return np.array(pixel.blend_line([int(value) for value in line_a], b, dx), dtype=np.int64)


# SYSTEM TIMING

# These delays only order the events. A result that would change if one of them moved
# by TIMING_MARGIN raises TimingError instead of being written to a case.
CORE_PS = 13333
INPUT_CYCLES = 8
RESULT_CYCLES = {2: 1250, 1: 2600}
SCAN_CYCLES = 350
SCAN_MIN_CYCLES = 300
CLEAR_CYCLES = 300
WRITE_CYCLES = 16
READ_MARGIN = 200
PAIRING_LINES = 1
END_MARGIN = 256
FRAME_END_WINDOW = 400
DELAY_SLOTS = 21
TIMING_MARGIN = 24
RESET_WINDOW = 16
IN_FLIGHT_CYCLES = 150
PINS_CYCLES = INPUT_CYCLES + 3     # a reset this far before a line end precedes its last pixel
RUN_MARGIN = 1000
RESET_CYCLES = 5
ABANDON_CYCLES = 40

CTRL, HIST_PERIOD, HIST_PCT, GAIN = 0x004, 0x010, 0x014, 0x018
REGISTER_RESET = {CTRL: 0x7, HIST_PERIOD: 1024, HIST_PCT: 0xF30D, GAIN: 0x100}
CORE_RESET, CFG_RESET, PIX_A_RESET, PIX_B_RESET = 1, 2, 4, 8


class TimingError(Exception):
    pass


# STIMULUS

class Line:
    def __init__(self, start, frame_start, pixels, length=None):
        self.start = int(start)
        self.frame_start = bool(frame_start)
        self.pixels = np.asarray(pixels, dtype=np.int64)
        self.length = win.WIDTH if length is None else int(length)   # pixels sent

    @property
    def cut(self):
        return self.length < win.WIDTH


class Case:
    def __init__(self, name, lanes=1, line_period=375, offset=0, pixel_ps=(11764, 11764)):
        self.name = name
        self.lanes = lanes
        self.line_period = line_period
        self.offset = offset
        self.pixel_ps = pixel_ps
        self.lines = ([], [])
        self.writes = []
        self.resets = []
        self.reset_window = RESET_WINDOW
        self.stalls = []                  # cycles at which m_axis_pix_tready falls and rises

    def arrival(self, camera, index):
        """clk_core cycles at which the line's first and last pixels leave the input unit."""
        line = self.lines[camera][index]
        start = line.start + INPUT_CYCLES
        last = (line.length - 1) * self.pixel_ps[camera]
        return start, start + -(-last // CORE_PS)


# RESULTS

class Results:
    def __init__(self):
        self.packets = []
        self.triggers = []
        self.optional = set()             # packets that may be missing, and are exact if sent
        self.output = []
        self.histogram = []
        self.last_cycle = 0


def signed_field(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def gain_word(gain, offset):
    return (gain & 0xFFF) | ((offset & 0x3FF) << 16)


# HISTOGRAM

class Histogram:
    def __init__(self, system):
        self.system = system
        self.reset(0)

    def reset(self, cycle):
        self.counts = np.zeros((2, 256), dtype=np.int64)
        self.percentiles = [0]
        self.values = []
        self.clear_end = cycle + CLEAR_CYCLES
        self.period = [None, None]
        self.number = [None, None]
        self.length = [None, None]
        self.in_line = [None, None]
        self.b_values = 0
        self.counted = set()
        self.uncertain = set()
        self.gap_start = {}
        self.ended = {}
        self.settings = {}
        self.scan_end = {}
        self.pending = {}

    def values_before(self, period):
        """Gain and offset in force after the periods before `period`, with the other
        outcome where a HIST_PCT write meets a scan."""
        return self.values[period - 1] if period else [(pixel.UNITY_GAIN, 0)]

    def line_start(self, camera, index, cycle):
        if abs(cycle - self.clear_end) < TIMING_MARGIN:
            raise TimingError(f"camera {camera} line {index} starts at the end of the histogram clear")
        if cycle < self.clear_end:
            return

        # line number within the camera's period, and the period's length
        if self.period[camera] is None:
            if any(address == HIST_PERIOD and self.clear_end - TIMING_MARGIN < act <= cycle
                   for act, address, _ in self.system.acts):
                raise TimingError("a HIST_PERIOD write acts after the histogram clear and "
                                  f"before camera {camera}'s first line")
            self.period[camera], self.number[camera] = 0, 0
            self.length[camera] = self.system.registers[HIST_PERIOD]
        elif self.number[camera] is None:
            if not self.waiting_over(camera, index, cycle):
                if camera == 1:
                    self.b_values = self.values_period(cycle)
                return
            self.number[camera] = 0
        else:
            self.number[camera] += 1
        period, number = self.period[camera], self.number[camera]
        if camera == 1:
            self.b_values = period
        if number == self.length[camera]:
            self.gap_start.setdefault(period, {})[camera] = cycle
            if self.system.writes_near(HIST_PERIOD, cycle):
                raise TimingError(f"a HIST_PERIOD write meets camera {camera} line {index}, "
                                  f"its line P")
            self.length[camera] = self.system.registers[HIST_PERIOD]
            self.ended.setdefault(period, {}).setdefault(camera, cycle)
            self.period[camera], self.number[camera] = period + 1, None
            self.start_scan(period)
            self.apply(period)
            return

        # Camera B's line 0 of a period must start after camera A's line P, or the gain
        # rule does not hold.
        gap_a = self.gap_start.get(period - 1, {}).get(0)
        if period and camera == 1 and number == 0 and (gap_a is None or cycle < gap_a + TIMING_MARGIN):
            raise TimingError(f"camera B line {index} starts histogram period {period} "
                              f"before camera A's line P")
        self.counted.add((camera, index, period, number))
        self.in_line[camera] = (index, period, number)

    def waiting_over(self, camera, index, cycle):
        """After its line P a camera's lines are not counted until the scan has ended."""
        previous = self.period[camera] - 1
        ended = self.ended.get(previous, {})
        if len(ended) < 2 or cycle < max(ended.values()) + SCAN_MIN_CYCLES - TIMING_MARGIN:
            return False
        if cycle < self.scan_end[previous] + TIMING_MARGIN:
            raise TimingError(f"camera {camera} line {index} starts histogram period "
                              f"{previous + 1} as the scan of period {previous} ends")
        return True

    def values_period(self, cycle):
        """Period whose earlier values a waiting line of camera B takes at its start, or
        None where that line starts as the last period's values take effect."""
        period = self.period[1]
        applies = self.apply_cycle(period - 1)
        if applies is not None and cycle >= applies + TIMING_MARGIN:
            return period
        ended = self.ended.get(period - 1, {})
        if len(ended) < 2 or cycle < max(ended.values()) + SCAN_MIN_CYCLES - TIMING_MARGIN \
                or len(self.gap_start.get(period - 1, {})) < 2:
            return period - 1
        return None

    def line_end(self, camera, index, cycle):
        if self.in_line[camera] is None or self.in_line[camera][0] != index:
            return
        _, period, number = self.in_line[camera]
        self.in_line[camera] = None
        np.add.at(self.counts[camera], self.system.case.lines[camera][index].pixels, 1)
        if number == self.length[camera] - 1:
            self.ended.setdefault(period, {}).setdefault(camera, cycle)
            self.start_scan(period)

    def abandon(self, camera, index, pixels):
        """A cut line keeps its place in the period and counts the pixels delivered before
        the cut. Those of a line that a reset drops are not known."""
        if self.in_line[camera] is None or self.in_line[camera][0] != index:
            return
        _, period, _ = self.in_line[camera]
        self.in_line[camera] = None
        if pixels is None:
            self.uncertain.add(period)
        else:
            np.add.at(self.counts[camera], pixels, 1)

    def start_scan(self, period):
        """The scan takes HIST_PCT when the later camera is done with line P - 1."""
        ended = self.ended.get(period, {})
        if len(ended) == 2 and period not in self.scan_end:
            taken = max(ended.values())
            self.settings[period] = self.system.register_outcomes(HIST_PCT, taken)
            self.scan_end[period] = taken + SCAN_CYCLES
            self.system.schedule(self.scan_end[period], "scan", period)

    def scan(self, cycle, period):
        results = self.system.results.histogram
        if results and (results[-1]["read_cycle"] is None or
                        results[-1]["read_cycle"] > cycle - READ_MARGIN // 2):
            raise TimingError("histogram periods too short for the register read")
        if period in self.uncertain:
            raise TimingError(f"a camera reset drops a counted line of histogram period {period}")
        values = self.values_before(period)
        if self.counts[0].sum() and self.counts[1].sum():
            self.percentiles, values = [], []
            for setting in self.settings[period]:
                low, high = setting & 0xFF, (setting >> 8) & 0xFF
                found = [pixel.percentile(self.counts[camera].tolist(),
                                          int(self.counts[camera].sum()), fraction)
                         for camera in (0, 1) for fraction in (low, high)]
                self.percentiles.append(pixel.percentiles_word(found))
                values.append(pixel.gain_offset(*found))
        self.values.append(values)
        self.pending[period] = {"percentiles": self.percentiles[0],
                                "gain": gain_word(*values[0]),
                                "other": (self.percentiles[-1], gain_word(*values[-1])),
                                "read_cycle": None,
                                "counts": self.counts.copy()}
        results.append(self.pending[period])
        self.counts[:] = 0
        self.apply(period)

    def apply_cycle(self, period):
        """GAIN_APPLIED takes a period's values once its scan has ended and both cameras
        have started their line P."""
        gaps = self.gap_start.get(period, {})
        if period not in self.scan_end or len(gaps) < 2:
            return None
        return max(self.scan_end[period], *gaps.values())

    def apply(self, period):
        applies = self.apply_cycle(period)
        if period in self.pending and applies is not None:
            self.pending.pop(period)["read_cycle"] = applies + READ_MARGIN

    def applied(self):
        """Values that a line of camera B takes at its start."""
        registers = self.system.registers
        if not registers[CTRL] & 4:
            word = registers[GAIN]
            return word & 0xFFF, signed_field(word >> 16, 10)
        blended = registers[CTRL] & 2
        if self.b_values is None:
            if blended:
                raise TimingError("a line of camera B starts as a period's gain takes effect")
            return self.values_before(self.period[1] - 1)[0]
        values = self.values_before(self.b_values)
        if len(set(values)) > 1 and blended:
            raise TimingError("a blended line of camera B takes gain and offset that a "
                              "HIST_PCT write leaves open")
        return values[0]


# BLENDER

class Frame:
    def __init__(self, number, partner=None, first_index=None):
        self.number = number
        self.partner = partner
        self.first_index = first_index
        self.lines = []
        self.closed = False
        self.resynced = False
        self.starts = []

    def end_cycle(self):
        """First cycle in which camera A's frame counts as ended for want of lines."""
        if len(self.starts) < 2:
            return None
        return 2 * self.starts[-1] - self.starts[-2] + END_MARGIN + 1


class Blender:
    def __init__(self, system):
        self.system = system
        self.frames_a = {}
        self.frames_b = []
        self.next_a = 0
        self.marked_below = 0
        self.reset()

    def reset(self):
        for frame in list(self.frames_a.values()) + self.frames_b:
            frame.closed = True
        self.pointer = (self.next_a, 0)
        self.schedule = pixel.ShiftSchedule(self.system.case.lanes)
        self.stored_b = []
        self.prime = {}

    # camera A
    def frame_start_a(self):
        for frame in self.frames_a.values():
            frame.closed = True
        self.frames_a[self.next_a] = Frame(self.next_a)
        self.next_a += 1

    def current_a(self):
        return self.frames_a.get(self.next_a - 1)

    def line_start_a(self, cycle):
        frame = self.current_a()
        if frame is None or frame.closed:
            return
        frame.starts.append(cycle)
        end = frame.end_cycle()
        if end is not None:
            self.system.schedule(end, "frame_end", None)

    def ended_a(self, frame, cycle):
        """Camera A's frame has ended, by a resync or by no new line for a spacing and 256."""
        if frame is not self.current_a():
            return False
        end = frame.end_cycle()
        return frame.resynced or (end is not None and cycle >= end)

    def store_a(self, index):
        frame = self.current_a()
        if frame is not None and not frame.closed:
            frame.lines.append(index)

    # camera B
    def frame_start_b(self, index):
        for frame in self.frames_b:
            frame.closed = True
        current = self.current_a()
        if current is not None and not current.closed and len(current.lines) <= PAIRING_LINES:
            partner = current.number
        else:
            partner = self.next_a
        self.frames_b.append(Frame(len(self.frames_b), partner, index))

    def line_start_b(self, index):
        gain, offset = self.system.histogram.applied()
        pixels = self.system.case.lines[1][index].pixels
        self.prime[index] = (gain_line(pixels, gain, offset), gain, offset)

    def store_b(self, index):
        if self.frames_b and not self.frames_b[-1].closed:
            self.frames_b[-1].lines.append(index)
            self.stored_b.append(index)

    def discard(self, camera):
        frames = self.frames_b if camera else list(self.frames_a.values())
        for frame in frames:
            frame.closed = True
        if camera == 0 and self.current_a() is not None:
            self.current_a().resynced = True

    # results
    def result(self, result, trigger_line):
        frame = self.current_a()
        number = frame.number if frame is not None else 0
        if frame is None or len(frame.lines) < trigger_line + 1:
            number -= 1
        self.schedule.add(number, trigger_line, result["dx"], result["dy"], result["no_estimate"])

    def unchanged_by(self, result):
        """A result that gives the shift that the queued results lead to changes no line,
        whenever it is taken."""
        if result["no_estimate"]:
            return True
        queue = self.schedule.queue
        shift = queue[-1][2:] if queue else (self.schedule.dx, self.schedule.target)
        return (result["dx"], clamp(result["dy"], -pixel.DY_LIMIT, pixel.DY_LIMIT)) == tuple(shift)

    def effective(self, entry, frame, line):
        number, trigger_line = entry[:2]
        effect = trigger_line + pixel.SHIFT_DELAY[self.system.case.lanes]
        return frame > number or (frame == number and line >= effect)

    # output
    def source_b(self, frame_number, line, cycle):
        if not self.system.registers[CTRL] & 2 or line < 0:
            return None
        partner = [frame for frame in self.frames_b if frame.partner == frame_number]
        if not partner:
            if any(frame.partner > frame_number for frame in self.frames_b):
                return None
            if not self.system.cameras[1].discarding:
                return "wait"
            self.system.check_frame_start(1, cycle)
            return None
        frame = partner[-1]
        if line < len(frame.lines):
            index = frame.lines[line]
            age = len(self.stored_b) - 1 - self.stored_b.index(index)
            if age >= DELAY_SLOTS - 1:
                raise TimingError(f"B line {index} is about to leave the line delay")
            return index
        if frame.closed:
            return None
        frame_a = self.frames_a[frame_number]
        if self.ended_a(frame_a, cycle) and line >= len(frame_a.lines):
            if not frame_a.resynced:
                self.check_frame_end(frame_a, frame, line, cycle)
            return None
        return "wait"

    def check_frame_end(self, frame_a, frame_b, line, cycle):
        """Neither camera A's next line nor the awaited B line may come near the release."""
        end = frame_a.end_cycle()
        for index in range(len(self.system.case.lines[0])):
            if abs(self.system.case.arrival(0, index)[0] - end) < TIMING_MARGIN:
                raise TimingError(f"camera A line {index} starts at the frame end of camera A")
        first = frame_b.lines[-1] + 1 if frame_b.lines else frame_b.first_index
        following = []
        for index in range(first, len(self.system.case.lines[1])):
            if index != frame_b.first_index and self.system.case.lines[1][index].frame_start:
                break
            following.append(index)
        position = line - len(frame_b.lines)
        if position < len(following):
            index = following[position]
            if -TIMING_MARGIN < self.system.case.arrival(1, index)[1] - cycle < FRAME_END_WINDOW:
                raise TimingError(f"camera B line {index} ends near camera A's frame end "
                                  f"at cycle {end}")

    def advance(self, cycle):
        while True:
            frame_number, line = self.pointer
            frame = self.frames_a.get(frame_number)
            if frame is None:
                return
            if line >= len(frame.lines):
                if frame.closed and frame_number + 1 in self.frames_a:
                    self.pointer = (frame_number + 1, 0)
                    continue
                return

            # shift for this line
            for entry in self.system.arriving:
                if self.effective(entry, frame_number, line) and \
                        not self.unchanged_by(self.system.results.triggers[entry[2]][3]):
                    raise TimingError(f"a result arrives after output line {line} starts")
            schedule = copy.deepcopy(self.schedule)
            dx, dy = schedule.next_line(frame_number, line)
            source = self.source_b(frame_number, line - dy, cycle)
            if source == "wait":
                return
            self.schedule = schedule

            index_a = frame.lines[line]
            pixels_a = self.system.case.lines[0][index_a].pixels
            if source is None:
                pixels = pixels_a.copy()
                gain, offset = self.system.histogram.applied()
            else:
                prime, gain, offset = self.prime[source]
                pixels = blend(pixels_a, prime, dx)
            self.system.results.output.append({
                "frame_start": line == 0, "marked": frame_number < self.marked_below, "line": line, "dx": dx, "dy": dy,
                "gain": gain_word(gain, offset), "a_index": index_a, "b_index": source,
                "pixels": pixels, "cycle": cycle})
            self.pointer = (frame_number, line + 1)


# SEQUENCER AND EVENTS

class Camera:
    def __init__(self):
        self.frame = []
        self.discarding = True
        self.skipped = set()
        self.in_line = None


class System:
    def __init__(self, case):
        self.case = case
        self.step = 4 if case.lanes == 2 else 8
        self.registers = dict(REGISTER_RESET)
        self.previous = {}
        self.cameras = (Camera(), Camera())
        self.results = Results()
        self.events = []
        self.serial = 0
        self.sequence = 0
        self.busy_until = 0
        self.last_trigger = None
        self.arriving = []
        self.reset_first = {}
        self.reset_periods = set()
        self.histogram = Histogram(self)
        self.blender = Blender(self)

    def schedule(self, cycle, kind, payload):
        order = {"reset": 0, "write": 1, "line_end": 2, "line_start": 3, "result": 4, "scan": 5,
                 "frame_end": 6}
        heapq.heappush(self.events, (cycle, order[kind], self.serial, kind, payload))
        self.serial += 1

    def run(self):
        for camera in (0, 1):
            for index in range(len(self.case.lines[camera])):
                start, end = self.case.arrival(camera, index)
                self.schedule(start, "line_start", (camera, index))
                if not self.case.lines[camera][index].cut:
                    self.schedule(end, "line_end", (camera, index))
        self.acts = [(cycle + WRITE_CYCLES, address, data) for cycle, address, data in self.case.writes]
        for cycle, address, data in self.case.writes:
            self.schedule(cycle + WRITE_CYCLES, "write", (address, data))
        for cycle, domains in self.case.resets:
            self.schedule(cycle, "reset", domains)
        while self.events:
            cycle, _, _, kind, payload = heapq.heappop(self.events)
            getattr(self, kind)(cycle, payload)
            self.blender.advance(cycle)
            self.results.last_cycle = max(self.results.last_cycle, cycle)
        reads = [period["read_cycle"] for period in self.results.histogram]
        if None in reads:
            raise TimingError("a histogram period ends without both cameras starting its line P")
        self.results.last_cycle = max([self.results.last_cycle] + reads) + RUN_MARGIN
        return self.results

    # registers
    def write(self, cycle, payload):
        address, data = payload
        if address == HIST_PERIOD:
            data = clamp(data & 0x7FF, 1, 1365)
        self.previous[address] = self.registers.get(address)
        self.registers[address] = data

    def writes_near(self, address, cycle):
        return [(act, data) for act, written, data in self.acts
                if written == address and abs(act - cycle) < TIMING_MARGIN]

    def register_outcomes(self, address, cycle):
        """Values that a register taken in this cycle can give: the old and the new one
        where a write acts near it."""
        near = self.writes_near(address, cycle)
        if not near:
            return [self.registers[address]]
        if len(near) > 1:
            raise TimingError(f"two writes of register 0x{address:03x} act near cycle {cycle}")
        act, data = near[0]
        if act <= cycle:
            return [self.previous[address], self.registers[address]]
        return [self.registers[address], data]

    # camera lines
    def line_start(self, cycle, payload):
        camera, index = payload
        line = self.case.lines[camera][index]
        state = self.cameras[camera]
        if state.in_line is not None:
            self.cut(camera, state.in_line, cycle, line.frame_start)
        if line.frame_start:
            self.check_abandon(cycle)
            state.discarding = False
            state.frame = []
            if camera == 0:
                self.blender.frame_start_a()
            else:
                self.blender.frame_start_b(index)
        if state.discarding:
            state.skipped.add(index)
            return
        state.in_line = index
        self.histogram.line_start(camera, index, cycle)
        if camera == 0:
            self.blender.line_start_a(cycle)
        else:
            self.blender.line_start_b(index)

    def line_end(self, cycle, payload):
        camera, index = payload
        state = self.cameras[camera]
        if index in state.skipped:
            return
        state.in_line = None
        state.frame.append(index)
        self.histogram.line_end(camera, index, cycle)
        if camera == 0:
            self.blender.store_a(index)
        else:
            self.blender.store_b(index)
        self.trigger(cycle, camera)

    # estimates
    def trigger(self, cycle, camera):
        count = len(self.cameras[camera].frame)
        if count != len(self.cameras[1 - camera].frame):
            return
        if count < SIZE or (count - SIZE) % self.step:
            return
        if not self.registers[CTRL] & 1 or cycle < self.busy_until:
            return
        if any(state.discarding for state in self.cameras):
            return
        window_a = [self.case.lines[0][i].pixels for i in self.cameras[0].frame[count - SIZE:]]
        window_b = [self.case.lines[1][i].pixels for i in self.cameras[1].frame[count - SIZE:]]
        result = estimate(window_a, window_b)
        self.results.packets.append(cp.estimate_packet(self.sequence, result))
        self.sequence += 1
        trigger_line = count - 1
        self.last_trigger = cycle
        self.results.triggers.append((camera, self.cameras[camera].frame[-1], False, result))
        self.busy_until = cycle + RESULT_CYCLES[self.case.lanes] + cp.PACKET_WORDS
        frame = self.blender.current_a()
        entry = (frame.number if frame else 0, trigger_line, len(self.results.packets) - 1)
        self.arriving.append(entry)
        self.schedule(cycle + RESULT_CYCLES[self.case.lanes], "result", (result, trigger_line, entry))

    def result(self, cycle, payload):
        result, trigger_line, entry = payload
        if entry in self.arriving:
            self.arriving.remove(entry)
            if entry[2] in self.results.optional and not self.blender.unchanged_by(result):
                raise TimingError(f"packet {entry[2]}, which a camera reset can abandon, "
                                  f"changes the shift")
            self.blender.result(result, trigger_line)

    def scan(self, cycle, payload):
        if payload in self.reset_periods:
            raise TimingError(f"a camera reset meets the end of a counted line of histogram "
                              f"period {payload}")
        self.histogram.scan(cycle, payload)

    def frame_end(self, cycle, payload):
        """Nothing to do here, since the blender looks at its waiting line after every event."""

    def cut(self, camera, index, cycle, frame_start):
        """A line start before the line in progress has ended abandons that line, and
        the camera resyncs unless the new line is a frame start."""
        state = self.cameras[camera]
        line = self.case.lines[camera][index]
        state.in_line = None
        state.skipped.add(index)
        self.histogram.abandon(camera, index, line.pixels[:line.length])
        if not frame_start:
            self.check_abandon(cycle)
            state.discarding = True
            state.frame = []
            self.blender.discard(camera)

    def check_abandon(self, cycle):
        """A frame start or resync just after a trigger abandons its estimate."""
        if self.last_trigger is not None and \
                -TIMING_MARGIN <= cycle - self.last_trigger <= ABANDON_CYCLES + TIMING_MARGIN:
            raise TimingError(f"a frame start or reset at cycle {cycle} can abandon an estimate")

    def check_frame_start(self, camera, cycle):
        for index, line in enumerate(self.case.lines[camera]):
            start = self.case.arrival(camera, index)[0]
            if line.frame_start and abs(start - cycle) < TIMING_MARGIN:
                raise TimingError(f"camera {camera} frame start at cycle {start} is a race")

    def line_ends_after(self, camera, first):
        """Cycle after the last line end that a reset of the camera can meet, or 0. A reset
        that comes before a line's last pixel reaches the pins drops that line for certain,
        and one of the other camera can still meet a trigger at its line end."""
        window = first + self.case.reset_window
        near = []
        for other in (0, 1):
            limit = window + PINS_CYCLES + (0 if other == camera else TIMING_MARGIN)
            near += [end for index in range(len(self.case.lines[other]))
                     for end in [self.case.arrival(other, index)[1]] if first <= end < limit]
        return max(near) + 1 if near else 0

    def check_abandon_reset(self, first):
        """A camera reset near a trigger, before or after it, can abandon its estimate,
        which then gives no packet. Otherwise the estimate runs to its result."""
        if self.last_trigger is not None and \
                self.last_trigger >= first - ABANDON_CYCLES - TIMING_MARGIN:
            self.results.optional.add(len(self.results.packets) - 1)

    # resets
    def reset(self, cycle, domains):
        first = self.reset_first.pop((cycle, domains), cycle)
        last = first + self.case.reset_window + RESET_CYCLES
        cameras = domains & (PIX_A_RESET | PIX_B_RESET)
        camera_only = cameras and not domains & (CORE_RESET | CFG_RESET)

        # A camera reset that can meet a line end is moved after it, so that the line and
        # a trigger at it are kept. The trigger's packet then may be missing.
        if camera_only:
            later = max(self.line_ends_after(camera, first)
                        for camera, bit in ((0, PIX_A_RESET), (1, PIX_B_RESET)) if domains & bit)
            if later > cycle:
                self.reset_first[(later, domains)] = first
                self.schedule(later, "reset", domains)
                return
            self.check_abandon_reset(first)
        elif domains & (CORE_RESET | PIX_A_RESET | PIX_B_RESET):
            self.check_abandon(cycle)
        if domains & CFG_RESET:
            self.registers = dict(REGISTER_RESET)
        for camera, bit in ((0, PIX_A_RESET), (1, PIX_B_RESET)):
            if domains & (bit | CORE_RESET):
                self.drop(camera, cycle, max(last, cycle), first if camera_only else None)
        if domains & CORE_RESET:
            self.sequence = 0
            self.busy_until = 0
            self.arriving = []
            self.blender.reset()
            self.histogram.reset(last)
            for number, (camera, index, _, result) in enumerate(self.results.triggers):
                end = self.case.arrival(camera, index)[1]
                if end + RESULT_CYCLES[self.case.lanes] + cp.PACKET_WORDS + TIMING_MARGIN >= cycle:
                    self.results.triggers[number] = (camera, index, True, result)
        if domains & (CORE_RESET | PIX_A_RESET | PIX_B_RESET):
            for line in self.results.output:
                if line["cycle"] >= cycle - IN_FLIGHT_CYCLES:
                    line["marked"] = True
            self.blender.marked_below = self.blender.next_a

    def drop(self, camera, first, last, race_from=None):
        """The line in progress is lost and the camera discards until its next frame start.
        A camera reset from race_from on may also take the line that ends just before it."""
        state = self.cameras[camera]
        if state.in_line is not None:
            self.histogram.abandon(camera, state.in_line, None)
            state.in_line = None
        state.discarding = True
        state.frame = []
        for index in range(len(self.case.lines[camera])):
            start, end = self.case.arrival(camera, index)
            if start <= last and end >= first:
                state.skipped.add(index)
            elif race_from is not None and race_from - TIMING_MARGIN < end < first:
                self.reset_periods.add(self.histogram.period[camera])
            elif abs(end - first) < TIMING_MARGIN or abs(start - last) < TIMING_MARGIN:
                raise TimingError(f"camera {camera} line {index} ends or starts at a reset")
        self.blender.discard(camera)
