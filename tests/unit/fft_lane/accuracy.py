"""Error of the lane model against a floating-point DFT / 32 on the lane's kinds of data."""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, HERE)

import pcs_fft  # noqa: E402
from gen_vectors import image_frame, phasor_frame  # noqa: E402

FRAMES = 20000
LIMIT = 2.5


def measure(re, im, inverse):
    out_re, out_im = pcs_fft.fft_lane(re, im, inverse)
    ref_re, ref_im = pcs_fft.reference_dft(re, im, inverse)
    largest = max(np.abs(out_re - ref_re).max(), np.abs(out_im - ref_im).max())
    rms = np.sqrt(np.mean((out_re - ref_re) ** 2))
    return largest, rms


def main():
    rng = np.random.default_rng(7)
    rows = []
    for inverse in (False, True):
        re = rng.integers(-32768, 32768, (FRAMES, 32))
        im = rng.integers(-32768, 32768, (FRAMES, 32))
        rows.append(("random, %s" % ("inverse" if inverse else "forward"), measure(re, im, inverse)))
    frames = [image_frame(rng) for _ in range(FRAMES)]
    re = np.array([f[0] for f in frames])
    im = np.array([f[1] for f in frames])
    rows.append(("windowed image rows", measure(re, im, False)))
    frames = [phasor_frame(rng) for _ in range(FRAMES)]
    re = np.array([f[0] for f in frames])
    im = np.array([f[1] for f in frames])
    rows.append(("inverse, magnitude 63", measure(re, im, True)))

    failed = False
    for name, (largest, rms) in rows:
        print("%-24s largest %.2f LSB, RMS %.2f LSB" % (name, largest, rms))
        failed = failed or not largest <= LIMIT
    if failed:
        print("FAILED: an error above %.1f LSB" % LIMIT)
        sys.exit(1)


if __name__ == "__main__":
    main()
