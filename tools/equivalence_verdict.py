import json
import os
import sys

# Only exit 0 with every compare point decided passes, so a time-out, a crash or an
# undecided point fails. It runs in the checker's folder.
status, check = int(sys.argv[1]), sys.argv[2]

verdict_lines = []
if os.path.exists("run.log"):
    verdict_lines = [line.split("Verdict: ", 1)[1].strip() for line in open("run.log") if "Verdict: " in line]
for line in verdict_lines:
    print(f"{check}: checker verdict {line}")

if not os.path.exists("report.json"):
    print(f"FAIL {check}: the checker ended with exit {status} and wrote no report")
    sys.exit(1)
report = json.load(open("report.json"))
why = report.get("why", "")
if len(why) > 200:
    why = why[:200] + " ..."

if status == 1:
    differences = report["comparison"]["differences"]
    place = differences[0]["golden"] if differences else "a point the report does not name"
    frames = differences[0].get("frames") if differences else None
    trace = f" in frame {frames} of its trace" if frames else ""
    print(f"FAIL {check}: not equivalent, {place} differs{trace}")
    sys.exit(1)
if status == 2:
    print(f"FAIL {check}: undecided, {why}")
    sys.exit(1)
if status != 0 or report["verdict"] != "EQUIVALENT":
    print(f"FAIL {check}: the checker ended with exit {status}, {report['verdict']} {why}")
    sys.exit(1)

comparison = report["comparison"]
unchecked = 0
for design in report["designs"]:
    points = design["compare_points"]
    unchecked += points["open"] + points["agreed_open"] + points["broken"] + points["one_sided"]
    unchecked += sum(points["skipped"].values())
compared = comparison["compare_points_compared"]
if unchecked or comparison["differences_found"] or compared != comparison["compare_points_comparable"] or not compared:
    print(f"FAIL {check}: {compared} of {comparison['compare_points_comparable']} compare points compared, "
          f"{unchecked} open, one-sided or skipped")
    sys.exit(1)

golden = report["designs"][0]["compare_points"]
print(f"PASS {check}: all {compared} compare points proved ({golden['top_outputs']} outputs, "
      f"{report['counted']['box_pins_compared']} macro pins, {golden['sequential_inputs']} register inputs) "
      f"in {report['resources']['wall_s']:.0f} s")
