"""Windows, line-pair packing, ring unpack and the u_xpose word formats."""

import math

import numpy as np

WIDTH = 48
FIRST_COLUMN = 8
SIZE = 32
HALF = 16


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


def window_table():
    return np.array([math.floor(255 * math.sin(math.pi * (n + 0.5) / SIZE) ** 2 + 0.5)
                     for n in range(SIZE)], dtype=np.int64)


WINDOW = window_table()


# CROSS-TRACK WINDOW AND PACKING

def cross_track(line):
    pixels = np.asarray(line, dtype=np.int64)[FIRST_COLUMN:FIRST_COLUMN + SIZE]
    return (pixels - 128) * WINDOW


def pack_pair(even_line, odd_line):
    return cross_track(even_line), cross_track(odd_line)


# RING UNPACK

def unpack(z_re, z_im):
    """Split a packed row transform into the two real rows' bins 0 to 16."""
    z_re = np.asarray(z_re, dtype=np.int64)
    z_im = np.asarray(z_im, dtype=np.int64)
    k = np.arange(HALF + 1)
    partner = (SIZE - k) % SIZE
    a, b = z_re[k], z_im[k]
    c, d = z_re[partner], z_im[partner]
    even = (sat((a + c + 1) >> 1, 16), sat((b - d + 1) >> 1, 16))
    odd = (sat((b + d + 1) >> 1, 16), sat((c - a + 1) >> 1, 16))
    return even, odd


# ALONG-TRACK WINDOW

def along_track(x_re, x_im, row):
    weight = WINDOW[row]
    x_re = np.asarray(x_re, dtype=np.int64)
    x_im = np.asarray(x_im, dtype=np.int64)
    return (x_re * weight + 128) >> 8, (x_im * weight + 128) >> 8


# U_XPOSE WORD FORMATS

def byte(value):
    return int(value) & 0xFF


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def signed16(value):
    value &= 0xFFFF
    return value - 65536 if value & 0x8000 else value


def pack_word(upper, lower):
    """Two 8+8 complex values, real part first, upper value in bits 31:16."""
    return ((byte(upper.real) << 24) | (byte(upper.imag) << 16)
            | (byte(lower.real) << 8) | byte(lower.imag))


def unpack_word(word):
    upper = complex(signed8(word >> 24), signed8(word >> 16))
    lower = complex(signed8(word >> 8), signed8(word))
    return upper, lower


def r_words(r_re, r_im):
    """u_xpose R region: k * 32 + l for k = 0 to 7, column 16 folded into k = 0."""
    words = np.zeros(8 * SIZE, dtype=np.int64)
    for k in range(8):
        for l in range(SIZE):
            upper = complex(r_re[k, l], r_im[k, l])
            if k == 0:
                upper = complex(r_re[0, l] - r_im[HALF, l], r_im[0, l] + r_re[HALF, l])
            lower = complex(r_re[k + 8, l], r_im[k + 8, l])
            if max(abs(upper.real), abs(upper.imag), abs(lower.real), abs(lower.imag)) > 127:
                raise ValueError(f"R word k={k} l={l} exceeds 8 bits")
            words[k * SIZE + l] = pack_word(upper, lower)
    return words


def r_column(words, k):
    """Lane input of I1 column k (0 to 15), 8-bit values scaled by 256."""
    source = k if k < 8 else k - 8
    values = [unpack_word(int(words[source * SIZE + l]))[0 if k < 8 else 1]
              for l in range(SIZE)]
    re = np.array([int(v.real) for v in values], dtype=np.int64) * 256
    im = np.array([int(v.imag) for v in values], dtype=np.int64) * 256
    return re, im


def g_value(lane_re, lane_im):
    return int(sat((int(lane_re) + 128) >> 8, 8)), int(sat((int(lane_im) + 128) >> 8, 8))


def g_words(g_re, g_im):
    """u_xpose G region: 256 + k * 16 + n holding {G[k, n], G[k, n + 16]}."""
    words = np.zeros(HALF * HALF, dtype=np.int64)
    for k in range(HALF):
        for n in range(HALF):
            upper = complex(g_re[k, n], g_im[k, n])
            lower = complex(g_re[k, n + HALF], g_im[k, n + HALF])
            words[k * HALF + n] = pack_word(upper, lower)
    return words


def i2_row_input(words, n):
    """Lane input of I2 for rows n and n + 16, H[k] = G[k, n] + j G[k, n + 16].

    Each part is formed at 9 bits and saturated to 8. The third value counts the parts
    that saturated, which unit-magnitude R never causes.
    """
    h_re = np.zeros(SIZE, dtype=np.int64)
    h_im = np.zeros(SIZE, dtype=np.int64)
    for k in range(SIZE):
        source = k if k <= HALF else SIZE - k
        upper, lower = unpack_word(int(words[(source % HALF) * HALF + n]))
        if k == 0:
            top, bottom = complex(upper.real, 0), complex(lower.real, 0)
        elif k == HALF:
            top, bottom = complex(upper.imag, 0), complex(lower.imag, 0)
        elif k < HALF:
            top, bottom = upper, lower
        else:
            top, bottom = upper.conjugate(), lower.conjugate()
        h = top + 1j * bottom
        h_re[k] = int(h.real)
        h_im[k] = int(h.imag)
    saturated = int(np.count_nonzero(sat(h_re, 8) != h_re) + np.count_nonzero(sat(h_im, 8) != h_im))
    return sat(h_re, 8) * 256, sat(h_im, 8) * 256, saturated


def surface_words(surface):
    """Ring surface slots: macro x / 16, slot n * 16 + x mod 16, {r[n, x], r[n + 16, x]}."""
    words = np.zeros((2, HALF * HALF), dtype=np.int64)
    for n in range(HALF):
        for x in range(SIZE):
            upper = int(surface[n, x]) & 0xFFFF
            lower = int(surface[n + HALF, x]) & 0xFFFF
            words[x // HALF, n * HALF + x % HALF] = (upper << 16) | lower
    return words


def surface_value(words, row, column):
    word = int(words[column // HALF, (row % HALF) * HALF + column % HALF])
    return signed16(word >> 16) if row < HALF else signed16(word)
