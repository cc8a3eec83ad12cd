"""32-point FFT lane, bit-exact with pcs_fft_lane, stage by stage."""

import numpy as np

FRAME = 32
LANE_LATENCY = 48
DATA_BITS = 16
INNER_BITS = 17
TWIDDLE_BITS = 16
TWIDDLE_SHIFT = 14
SQRT_HALF = 46341
SQRT_HALF_SHIFT = 16


def bit_reverse(value, bits=5):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def output_order():
    """Bin index of each output position, in the order the lane emits them."""
    return np.array([bit_reverse(p) for p in range(FRAME)], dtype=np.int64)


def twiddle_exponent(position):
    """Exponent e of W32**e applied at the first multiplier to stream position p."""
    return (position & 7) * (((position >> 4) & 1) + 2 * ((position >> 3) & 1))


def twiddle_table():
    """(cos, -sin) pairs of the first multiplier, one per stream position, 1.0 = 2**14."""
    table = []
    for position in range(FRAME):
        angle = 2.0 * np.pi * twiddle_exponent(position) / FRAME
        c = int(np.floor(np.cos(angle) * (1 << TWIDDLE_SHIFT) + 0.5))
        s = int(np.floor(-np.sin(angle) * (1 << TWIDDLE_SHIFT) + 0.5))
        table.append((c, s))
    return table


TWIDDLES = twiddle_table()
TWIDDLE_RE = np.array([c for c, _ in TWIDDLES], dtype=np.int64)
TWIDDLE_IM = np.array([s for _, s in TWIDDLES], dtype=np.int64)


def _halve(value):
    return (value >> 1) | (value & 1)


def _butterfly(re, im, depth, rotate):
    """One SDF stage on whole frames: positions q and q + depth of every block of 2 * depth.

    rotate marks positions whose sample is taken times -j before the butterfly.
    """
    shape = re.shape[:-1] + (FRAME // (2 * depth), 2, depth)
    re = re.reshape(shape)
    im = im.reshape(shape)
    rot = rotate.reshape(FRAME // (2 * depth), 2, depth)[:, 1, :]
    a_re, a_im = re[..., 0, :], im[..., 0, :]
    b_re = np.where(rot, im[..., 1, :], re[..., 1, :])
    b_im = np.where(rot, -re[..., 1, :], im[..., 1, :])
    out_re = np.stack([_halve(a_re + b_re), _halve(a_re - b_re)], axis=-2)
    out_im = np.stack([_halve(a_im + b_im), _halve(a_im - b_im)], axis=-2)
    full = re.shape[:-3] + (FRAME,)
    return out_re.reshape(full), out_im.reshape(full)


POSITIONS = np.arange(FRAME)
NO_ROTATION = np.zeros(FRAME, dtype=bool)
ROTATE_SECOND = ((POSITIONS >> 4) & 1 & (POSITIONS >> 3)).astype(bool)
ROTATE_FOURTH = ((POSITIONS >> 2) & 1 & (POSITIONS >> 1)).astype(bool)
EIGHTH_EXPONENT = (POSITIONS & 1) * (((POSITIONS >> 2) & 1) + 2 * ((POSITIONS >> 1) & 1))


def _first_multiplier(re, im):
    """Complex product with the W32 table from three real products, rounded at 2**14."""
    rounding = 1 << (TWIDDLE_SHIFT - 1)
    product_sum = (re + im) * TWIDDLE_RE
    product_re = re * (TWIDDLE_IM - TWIDDLE_RE)
    product_im = im * (TWIDDLE_IM + TWIDDLE_RE)
    out_re = (product_sum - product_im + rounding) >> TWIDDLE_SHIFT
    out_im = (product_sum + product_re + rounding) >> TWIDDLE_SHIFT
    return out_re, out_im


def _scale_half(value):
    """value / sqrt(2) as floor((value * 46341 + 2**15) / 2**16)."""
    return (value * SQRT_HALF + (1 << (SQRT_HALF_SHIFT - 1))) >> SQRT_HALF_SHIFT


def _eighth_multiplier(re, im):
    """Product with W8**e, e = 0 to 3, where odd e goes through 1/sqrt(2)."""
    e = EIGHTH_EXPONENT
    first = np.select([e == 1, e == 2, e == 3], [re + im, im, im - re], re)
    second = np.select([e == 1, e == 2, e == 3], [im - re, -re, -re - im], im)
    odd = (e & 1).astype(bool)
    return np.where(odd, _scale_half(first), first), np.where(odd, _scale_half(second), second)


def _saturate(value):
    low = -(1 << (DATA_BITS - 1))
    high = (1 << (DATA_BITS - 1)) - 1
    return np.clip(value, low, high)


def fft_lane_stream(re, im, inverse=False):
    """Lane results in output order: (index, re, im), each of shape (..., 32).

    re and im hold 16-bit signed samples in natural order along the last axis. inverse is
    a bool, or an array of bools over the leading axes, one for each frame.
    """
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    if re.shape[-1] != FRAME or re.shape != im.shape:
        raise ValueError("frames of 32 samples expected")
    if re.min(initial=0) < -32768 or re.max(initial=0) > 32767:
        raise ValueError("real part outside 16 bits")
    if im.min(initial=0) < -32768 or im.max(initial=0) > 32767:
        raise ValueError("imaginary part outside 16 bits")
    conjugate = np.asarray(inverse, dtype=bool)[..., None]

    # INPUT CONJUGATE
    im = np.where(conjugate, -im, im)

    # FIRST RADIX-2^2 PAIR
    re, im = _butterfly(re, im, 16, NO_ROTATION)
    re, im = _butterfly(re, im, 8, ROTATE_SECOND)
    re, im = _first_multiplier(re, im)

    # SECOND RADIX-2^2 PAIR
    re, im = _butterfly(re, im, 4, NO_ROTATION)
    re, im = _butterfly(re, im, 2, ROTATE_FOURTH)
    re, im = _eighth_multiplier(re, im)

    # LAST RADIX-2 STAGE
    re, im = _butterfly(re, im, 1, NO_ROTATION)

    # OUTPUT CONJUGATE AND SATURATION
    im = np.where(conjugate, -im, im)
    index = np.broadcast_to(output_order(), re.shape)
    return index, _saturate(re), _saturate(im)


def fft_lane(re, im, inverse=False):
    """Lane results in natural bin order: (re, im), DFT / 32 or IDFT / 32 of each frame."""
    _, out_re, out_im = fft_lane_stream(re, im, inverse)
    order = output_order()
    natural_re = np.empty_like(out_re)
    natural_im = np.empty_like(out_im)
    natural_re[..., order] = out_re
    natural_im[..., order] = out_im
    return natural_re, natural_im


def reference_dft(re, im, inverse=False):
    """(1/32) sum x[n] exp(-2 pi j k n / 32), or (1/32) sum X[k] exp(+2 pi j k n / 32), in floating point."""
    x = np.asarray(re, dtype=np.float64) + 1j * np.asarray(im, dtype=np.float64)
    if inverse:
        y = np.fft.ifft(x, axis=-1)
    else:
        y = np.fft.fft(x, axis=-1) / FRAME
    return y.real, y.imag
