"""Synthetic web scenes and the two cameras' views of them."""

import numpy as np

WIDTH = 48
SCENE_COLUMNS = 128
ORIGIN_COLUMN = 40
ORIGIN_ROW = 24


def filtered_noise(rng, rows, columns, blur):
    noise = rng.normal(0.0, 1.0, (rows, columns))
    along = np.fft.fftfreq(rows)[:, None]
    across = np.fft.fftfreq(columns)[None, :]
    response = np.exp(-(along ** 2 + across ** 2) / (2 * blur ** 2))
    texture = np.real(np.fft.ifft2(np.fft.fft2(noise) * response))
    return (texture - texture.mean()) / texture.std()


class Web:
    """A web of given brightness, periodic across the track so that B can be shifted."""

    def __init__(self, seed, rows, mean=128.0, contrast=36.0, blur=0.25, structure=True):
        self.rng = np.random.default_rng(seed)
        self.rows = rows
        texture = filtered_noise(self.rng, rows, SCENE_COLUMNS, blur)
        self.level = mean + contrast * texture
        if structure:
            self.add_structure(contrast)

    def add_structure(self, contrast):
        rows, columns = self.level.shape
        y, x = np.mgrid[0:rows, 0:columns]

        # streaks at an angle
        for _ in range(3):
            slope = self.rng.uniform(-1.5, 1.5)
            offset = self.rng.uniform(0, columns)
            distance = np.abs(((x - slope * y - offset) + columns / 2) % columns - columns / 2)
            self.level += self.rng.choice([-1, 1]) * contrast * np.exp(-distance ** 2 / 2.0)

        # defect spots
        for _ in range(rows // 12):
            row, column = self.rng.uniform(0, rows), self.rng.uniform(0, columns)
            radius = self.rng.uniform(1.0, 3.0)
            spot = np.exp(-((y - row) ** 2 + (x - column) ** 2) / (2 * radius ** 2))
            self.level += self.rng.choice([-1.5, 1.5]) * contrast * spot

    def dark_strip(self, first, count, level=14.0, contrast=4.0):
        strip = filtered_noise(self.rng, count, SCENE_COLUMNS, 0.3)
        self.level[first:first + count] = level + contrast * strip

    def stripes(self, period=7.0, contrast=60.0, texture=2.5):
        across = np.arange(SCENE_COLUMNS)
        profile = np.sin(2 * np.pi * across / period) + 0.5 * np.sin(2 * np.pi * across / 19.0)
        faint = filtered_noise(self.rng, self.rows, SCENE_COLUMNS, 0.3)
        self.level = 128.0 + contrast * profile[None, :] + texture * faint

    def patch(self, row, column, radius, floor=0.1):
        """Keep the texture strong only near (row, column), faint elsewhere."""
        rows, columns = self.level.shape
        y, x = np.mgrid[0:rows, 0:columns]
        across = (x - column + columns / 2) % columns - columns / 2
        envelope = np.exp(-((y - row) ** 2 + across ** 2) / (2 * radius ** 2))
        mean = self.level.mean()
        self.level = mean + (self.level - mean) * (floor + (1 - floor) * envelope)

    def view(self, row, shift=0.0):
        """One 48-pixel strip of web row `row`, moved by `shift` columns (may be fractional)."""
        levels = self.level[row % self.rows]
        if shift != int(shift):
            phase = np.exp(2j * np.pi * np.fft.fftfreq(SCENE_COLUMNS) * shift)
            levels = np.real(np.fft.ifft(np.fft.fft(levels) * phase))
        else:
            levels = np.roll(levels, -int(shift))
        return levels[ORIGIN_COLUMN:ORIGIN_COLUMN + WIDTH]


def quantize(levels):
    return np.clip(np.floor(levels + 0.5), 0, 255).astype(np.int64)


def camera_lines(web, count, shifts=None, noise=1.5, seed=0, first_row=ORIGIN_ROW,
                 response=(1.0, 0.0)):
    """Lines of a camera. shifts(y) gives (dx, dy) of this camera's line y against the web.

    Camera A sees web row y at column c. Camera B's line y shows web row y + dy at
    column c + dx, so A's pixel (y, x) matches B's pixel (y - dy, x - dx).
    """
    rng = np.random.default_rng(seed)
    lines = []
    for y in range(count):
        dx, dy = shifts(y) if shifts else (0, 0)
        levels = web.view(first_row + y + dy, dx)
        levels = response[0] * levels + response[1]
        if noise:
            levels = levels + rng.normal(0.0, noise, WIDTH)
        lines.append(quantize(levels))
    return lines
