"""Check the model's claims on the packed inverse passes against floating point."""

import argparse
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import gen_cases
import pcs_model as model
import pcs_scene as scene
import pcs_window as win

# Bounds in surface LSB (the peak of a perfect match is 16,128)
PACKING_BOUND = 128
NEIGHBOURHOOD_BOUND = 256
RANDOM_WINDOWS = 400
STRIPES_ZERO_SHARE = 0.75
FOLD_PART = 120


def random_windows(count, seed):
    rng = np.random.default_rng(seed)
    for trial in range(count):
        dx, dy = (int(v) for v in rng.integers(-16, 16, 2))
        blur = float(rng.choice([0.08, 0.15, 0.25, 0.4]))
        web = scene.Web(1000 + trial, 96, contrast=float(rng.uniform(8, 60)), blur=blur,
                        structure=bool(trial % 2))
        if max(abs(dx), abs(dy)) > 8:
            row, column = gen_cases.overlap_centre(0, dx, dy)
            web.patch(row, column, float(rng.uniform(4, 8)))
        noise = float(rng.uniform(0.5, 4.0))
        lines_a = scene.camera_lines(web, 32, None, noise, 2 * trial + 1)
        lines_b = scene.camera_lines(web, 32, gen_cases.constant(dx, dy), noise, 2 * trial + 2)
        yield f"random {trial} ({dx}, {dy})", lines_a, lines_b


def case_windows():
    """Every estimate window of the cases, once, since both lane counts share most of them."""
    seen = set()
    for name, build in gen_cases.CASES.items():
        case = build()
        results = model.System(case).run()
        for number, (_, _, _, result) in enumerate(results.triggers):
            lines_a, lines_b = result["windows"]
            key = np.asarray(lines_a).tobytes() + np.asarray(lines_b).tobytes()
            if key not in seen:
                seen.add(key)
                yield f"{name} estimate {number}", lines_a, lines_b


def case_claims():
    """Zero bins on the stripes and the folded column's reach on the fold case."""
    failures = []
    stripes = model.System(gen_cases.CASES["stripes"]()).run()
    shares = []
    for _, _, _, result in stripes.triggers:
        r_re, r_im = result["r"]
        shares.append(float(np.mean((r_re == 0) & (r_im == 0))))
        if (result["dx"], result["dy"]) == (0, 0):
            failures.append("stripes: false peak at (0, 0)")
    if min(shares) < STRIPES_ZERO_SHARE:
        failures.append(f"stripes: only {min(shares):.2f} of the bins zero")

    folded = model.System(gen_cases.CASES["fold"]()).run()
    largest = max(abs(win.signed8(int(word) >> shift))
                  for _, _, _, result in folded.triggers
                  for word in result["r_words"][:model.SIZE] for shift in (24, 16))
    if largest < FOLD_PART:
        failures.append(f"fold: largest folded part only {largest}")
    print(f"stripes: {len(shares)} estimates at {sorted({(r['dx'], r['dy']) for *_, r in stripes.triggers})}, "
          f"zero R bins {min(shares):.2f} to {max(shares):.2f}")
    print(f"fold: largest part of a folded R word {largest}")
    return failures


def margin(surface):
    ordered = np.sort(surface.ravel())
    return float(ordered[-1] - ordered[-2])


def peak_of(surface):
    index = int(np.argmax(surface))
    return index // model.SIZE, index % model.SIZE


def check(windows):
    failures = []
    failed = set()
    counts = {"windows": 0, "case windows": 0, "packing exact": 0, "float exact": 0,
              "float close": 0, "case exact": 0}
    worst = {"packing": 0.0, "neighbourhood": 0.0, "fold part": 0, "packing margin": 0.0,
             "float margin": 0.0}
    for label, lines_a, lines_b in windows:
        result = model.estimate(lines_a, lines_b)
        peak = (result["row"], result["column"])
        counts["windows"] += 1
        counts["case windows"] += not label.startswith("random")
        fold = result["r_words"][:model.SIZE]
        worst["fold part"] = max(worst["fold part"],
                                 max(abs(win.signed8(int(w) >> shift))
                                     for w in fold for shift in (24, 16)))

        if result["i2_saturated"]:
            failures.append(f"{label}: {result['i2_saturated']} I2 input parts saturated")

        # packed inverse against an unpacked float inverse of the same R
        unpacked = model.float_inverse(*result["r"])
        error = float(np.abs(result["surface"] - unpacked).max())
        worst["packing"] = max(worst["packing"], error)
        if error > PACKING_BOUND:
            failures.append(f"{label}: packed inverse off by {error:.0f}")
        if peak_of(unpacked) == peak:
            counts["packing exact"] += 1
            if not label.startswith("random"):
                counts["case exact"] += 1
        else:
            worst["packing margin"] = max(worst["packing margin"], margin(unpacked))
        if peak_of(unpacked) != peak and margin(unpacked) > 2 * PACKING_BOUND:
            failures.append(f"{label}: packed peak {peak} against {peak_of(unpacked)}")

        # whole estimate against a float phase correlation of the same windows
        reference = model.float_correlation(lines_a, lines_b)
        if peak_of(reference) == peak:
            counts["float exact"] += 1
            values = np.array(result["values"])
            expected = np.array([reference[r, c] for r, c in
                                 model.cp.neighbourhood_positions(*peak)])
            error = float(np.abs(values - expected).max())
            worst["neighbourhood"] = max(worst["neighbourhood"], error)
            if error > NEIGHBOURHOOD_BOUND:
                failures.append(f"{label}: neighbourhood off by {error:.0f}")
        elif margin(reference) <= 2 * NEIGHBOURHOOD_BOUND:
            counts["float close"] += 1
            worst["float margin"] = max(worst["float margin"], margin(reference))
        else:
            failures.append(f"{label}: peak {peak} against float {peak_of(reference)}")
        if failures and failures[-1].startswith(label + ":"):
            failed.add(label)
    return counts, worst, failures, len(failed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--random", type=int, default=RANDOM_WINDOWS)
    parser.add_argument("--fault", choices=["fold-sign", "i2-conjugate"],
                        help="break the packing on purpose; the check must then fail")
    arguments = parser.parse_args()

    if arguments.fault == "fold-sign":
        words = win.r_words

        def r_words_broken(r_re, r_im):
            swapped = r_im.copy()
            swapped[model.HALF] = -swapped[model.HALF]
            return words(r_re, swapped)
        win.r_words = r_words_broken
    elif arguments.fault == "i2-conjugate":
        row_input = win.i2_row_input

        def i2_row_input_broken(g_words, n):
            h_re, h_im, saturated = row_input(g_words, n)
            return h_re[::-1].copy(), h_im, saturated
        win.i2_row_input = i2_row_input_broken

    windows = list(case_windows()) + list(random_windows(arguments.random, 7))
    counts, worst, failures, failed = check(windows)
    claims = case_claims()
    print(f"windows {counts['windows']}, of them from the cases {counts['case windows']}")
    print(f"integer peak equal to the unpacked float inverse: {counts['packing exact']} "
          f"({counts['case exact']} of the case windows), the others within "
          f"{worst['packing margin']:.1f} LSB of their runner-up")
    print(f"integer peak equal to the float phase correlation: {counts['float exact']}, "
          f"the others within {worst['float margin']:.1f} LSB of their runner-up")
    print(f"largest packed inverse error {worst['packing']:.1f} LSB (bound {PACKING_BOUND})")
    print(f"largest neighbourhood error {worst['neighbourhood']:.1f} LSB "
          f"(bound {NEIGHBOURHOOD_BOUND})")
    print(f"largest part of a folded R word {worst['fold part']}")
    for failure in (failures + claims)[:20]:
        print(f"FAIL {failure}")
    print(f"{counts['windows'] + 2 - failed - len(claims)} passed, {failed + len(claims)} failed")
    return 1 if failures or claims else 0


if __name__ == "__main__":
    sys.exit(main())
