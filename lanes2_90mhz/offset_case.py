import argparse
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

LANES = 2
OFFSET = 297                         # clk_core cycles, the grade's offset bound
PERIOD_NS = 11.111
LINES = 96

# Each case holds dx 15 at dy -7 and then at dy +7. Each shift has a texture patch that
# the windows of one estimate see in both cameras, so that the peak at dx 15 is clear.
SHIFTS = [(15, -7), (15, 7)]
WINDOWS = [40, 80]
SEEDS = {"a": 24, "b": 25}


def build(cases, leading, offset):
    sign = 1 if leading == "a" else -1
    return cases.patched(f"offset_{leading}_leads_{offset}", LANES, SHIFTS, WINDOWS, LINES,
                         SEEDS[leading], offset=sign * offset)


def applied_shifts(results):
    """Runs of output lines at one applied (dx, dy), as (first line, last line, dx, dy)."""
    runs = []
    for line in results.output:
        if line["b_index"] is None:
            continue
        if runs and runs[-1][2:] == (line["dx"], line["dy"]) and runs[-1][1] == line["line"] - 1:
            runs[-1] = (runs[-1][0], line["line"], line["dx"], line["dy"])
        else:
            runs.append((line["line"], line["line"], line["dx"], line["dy"]))
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="folder of the reference model and its case generator")
    parser.add_argument("directory", help="where the case folders are written")
    parser.add_argument("--offset", type=int, default=OFFSET)
    parser.add_argument("--period-ns", type=float, default=PERIOD_NS)
    arguments = parser.parse_args()

    sys.path.insert(0, os.path.abspath(arguments.model))
    import gen_cases as cases
    import pcs_model as model

    # Line times are clk_core cycles, and the model places a line's last pixel with
    # the core period, so it must be the period that the bench runs at.
    model.CORE_PS = round(arguments.period_ns * 1000)

    failed = 0
    for leading in SEEDS:
        case = build(cases, leading, arguments.offset)
        results = model.System(case).run()
        cases.check_output(case.name, results)
        measured = {(r["dx"], r["dy"]) for _, _, _, r in results.triggers if not r["no_estimate"]}
        runs = applied_shifts(results)
        held = {(dx, dy) for first, last, dx, dy in runs if last - first >= 4}
        cases.write_case(case, results, os.path.join(arguments.directory, case.name))
        print(f"{case.name}: offset {case.offset} cycles, {len(results.packets)} estimates "
              f"{[(r['dx'], r['dy']) for _, _, _, r in results.triggers]}, "
              f"{len(results.output)} output lines")
        print(f"{case.name}: applied shifts {runs}")
        for shift in SHIFTS:
            if shift not in measured or shift not in held:
                print(f"{case.name}: shift {shift} not measured or not held for 5 lines")
                failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
