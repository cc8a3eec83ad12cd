"""Cross-power normalization, peak search and the estimate packet, bit-exact with the RTL."""

import math
import random
import sys

SIZE = 32
ZERO_LIMIT = 256
MAGNITUDE = 63
CROSS_LATENCY = 24
NORM_BITS = 12
ITERATIONS = 12
FRACTION = 6
DY_LIMIT = 7
PACKET_WORDS = 7


def cordic_gain(iterations=ITERATIONS):
    gain = 1.0
    for i in range(iterations):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return gain


# Start vector of the rotation, 63 / K in FRACTION bits (2448)
ROTATION_START = int(math.floor(MAGNITUDE * (1 << FRACTION) / cordic_gain() + 0.5))


def signed_length(value):
    """Bits needed below the sign bit of a two's complement value."""
    return (value if value >= 0 else ~value).bit_length()


# CROSS-POWER

def product(a, b):
    """P = A conj(B) at full width, A and B as (re, im) integer pairs."""
    a_re, a_im = int(a[0]), int(a[1])
    b_re, b_im = int(b[0]), int(b[1])
    return a_re * b_re + a_im * b_im, a_im * b_re - a_re * b_im


def normalize(p_re, p_im):
    """Half-plane flip and block-floating shift of P to NORM_BITS bits."""
    flip = p_re < 0
    x, y = (-p_re, -p_im) if flip else (p_re, p_im)
    shift = max(x.bit_length(), signed_length(y)) - NORM_BITS
    if shift >= 0:
        x >>= shift
        y >>= shift
    else:
        x <<= -shift
        y <<= -shift
    return flip, x, y, shift


def directions(x, y):
    """Vectoring iterations, one direction bit a stage (1 where y >= 0)."""
    bits = []
    for i in range(ITERATIONS):
        up = y >= 0
        bits.append(up)
        if up:
            x, y = x + (y >> i), y - (x >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
        assert -(1 << 14) <= x < (1 << 14) and -(1 << 14) <= y < (1 << 14)
    return bits


def rotate(bits):
    """Rotation of (ROTATION_START, 0) by the vectoring directions."""
    u, v = ROTATION_START, 0
    for i, up in enumerate(bits):
        if up:
            u, v = u - (v >> i), v + (u >> i)
        else:
            u, v = u + (v >> i), v - (u >> i)
        assert -(1 << 12) <= u < (1 << 12) and -(1 << 12) <= v < (1 << 12)
    half = 1 << (FRACTION - 1)
    return (u + half) >> FRACTION, (v + half) >> FRACTION


def cross_power(a, b):
    """R[k, l] for one bin: zero, or the angle of A conj(B) at magnitude 63."""
    p_re, p_im = product(a, b)
    if -ZERO_LIMIT < p_re < ZERO_LIMIT and -ZERO_LIMIT < p_im < ZERO_LIMIT:
        return 0, 0
    flip, x, y, _ = normalize(p_re, p_im)
    r_re, r_im = rotate(directions(x, y))
    if flip:
        r_re, r_im = -r_re, -r_im
    return r_re, r_im


# PEAK SEARCH

def to_signed5(value):
    value &= 0x1F
    return value - 32 if value & 0x10 else value


def peak_search(surface):
    """Maximum of surface[row][column], ties to the lower 32 * row + column."""
    best_row, best_col = 0, 0
    best = surface[0][0]
    for row in range(SIZE):
        for col in range(SIZE):
            if surface[row][col] > best:
                best_row, best_col, best = row, col, surface[row][col]
    return best_row, best_col, best


def neighbourhood(surface, row, col):
    """Nine values row-major from (row - 1, col - 1), wrapping modulo 32."""
    return [surface[(row + dr) % SIZE][(col + dc) % SIZE]
            for dr in (-1, 0, 1) for dc in (-1, 0, 1)]


def neighbourhood_positions(row, col):
    return [((row + dr) % SIZE, (col + dc) % SIZE) for dr in (-1, 0, 1) for dc in (-1, 0, 1)]


def peak_result(surface):
    row, col, value = peak_search(surface)
    return {
        "dx": to_signed5(col),
        "dy": to_signed5(row),
        "no_estimate": value <= 0,
        "values": neighbourhood(surface, row, col),
    }


# ESTIMATE PACKET

def dy_applied(dy):
    return max(-DY_LIMIT, min(DY_LIMIT, dy))


def estimate_packet(sequence, result):
    """The seven 32-bit words of one estimate packet."""
    dx, dy = result["dx"], result["dy"]
    applied = dy_applied(dy)
    clamped = applied != dy
    flags = (int(bool(result["no_estimate"])) << 8) | (int(clamped) << 9)
    words = [((sequence & 0xFFFF) << 16) | flags,
             ((dx & 0xFF) << 24) | ((dy & 0xFF) << 16) | ((applied & 0xFF) << 8)]
    values = [v & 0xFFFF for v in result["values"]] + [0]
    for i in range(0, 10, 2):
        words.append((values[i] << 16) | values[i + 1])
    return words


# ERROR REPORT

def random_bins(count, seed):
    generator = random.Random(seed)
    bins = []
    for n in range(count):
        limit = (32767, 4095, 511, 63)[n % 4]
        bins.append(tuple(generator.randint(-limit - (limit == 32767), limit) for _ in range(4)))
    return bins


def corner_bins():
    edges = (-32768, -32767, -256, -255, -1, 0, 1, 255, 256, 32767)
    bins = [(a, b, 1, 0) for a in edges for b in edges]
    bins += [(1, 0, a, b) for a in edges for b in edges]
    bins += [(-32768, -32768, -32768, -32768), (-32768, -32768, 32767, 32767),
             (-32768, 32767, -32768, 32767), (16, 0, 16, 0), (0, 16, 16, 0)]
    return bins


def error_report(bins):
    worst_angle = 0.0
    low, high = float("inf"), 0.0
    zero = 0
    for a_re, a_im, b_re, b_im in bins:
        r_re, r_im = cross_power((a_re, a_im), (b_re, b_im))
        if (r_re, r_im) == (0, 0):
            zero += 1
            continue
        assert max(abs(r_re), abs(r_im)) <= MAGNITUDE
        p_re, p_im = product((a_re, a_im), (b_re, b_im))
        error = math.atan2(r_im, r_re) - math.atan2(p_im, p_re)
        error = abs((error + math.pi) % (2 * math.pi) - math.pi)
        worst_angle = max(worst_angle, error)
        magnitude = math.hypot(r_re, r_im)
        low, high = min(low, magnitude), max(high, magnitude)
    return worst_angle, low, high, zero


def rotation_bound():
    """Largest output part over every direction sequence of the rotation."""
    largest = 0
    for code in range(1 << ITERATIONS):
        r_re, r_im = rotate([bool((code >> i) & 1) for i in range(ITERATIONS)])
        largest = max(largest, abs(r_re), abs(r_im))
    return largest


def main():
    bins = random_bins(200000, 1) + corner_bins()
    worst_angle, low, high, zero = error_report(bins)
    print(f"bins {len(bins)}, zero {zero}")
    print(f"angle error at most {worst_angle:.4f} rad ({math.degrees(worst_angle):.2f} deg)")
    print(f"magnitude {low:.3f} to {high:.3f}")
    print(f"largest part over all {1 << ITERATIONS} direction sequences {rotation_bound()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
