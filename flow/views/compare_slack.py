# ------------------------------------------------------------------------------
# compare_slack.py : hand-off netlist slack against sign-off's
# ------------------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--timing", nargs="+", required=True, help="logs of time_netlist.tcl")
parser.add_argument("--report", help="report.json of the sign-off run")
parser.add_argument("--recorded", help="runs/signoff.csv, when the run has no report")
parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Read-back slack
# ------------------------------------------------------------------------------

measured = {}
for path in args.timing:
    text = open(path).read() if os.path.exists(path) else ""
    found = re.search(r"^views_timing (\S+) setup (\S+) hold (\S+)$", text, re.M)
    if not found:
        print(f"FAIL no slack in {path}")
        sys.exit(1)
    corner = found[1]
    measured[("setup", corner)] = float(found[2])
    measured[("hold", corner)] = float(found[3])

# ------------------------------------------------------------------------------
# Sign-off figures
# ------------------------------------------------------------------------------

# worst setup at the slow corner and worst hold at the fast one, in mode func
wanted = {("setup", "SS"): "setup_slack_func_SS_ns", ("hold", "FF"): "hold_slack_func_FF_ns",
          ("hold", "SS"): "hold_slack_func_SS_ns", ("setup", "FF"): "setup_slack_func_FF_ns"}
reference = {}
if args.report and os.path.exists(args.report):
    source = args.report
    figures = json.load(open(args.report)).get("figures", {})
    for key, name in wanted.items():
        if name in figures:
            reference[key] = 1000 * figures[name]
elif args.recorded and os.path.exists(args.recorded):
    source = f"{args.recorded} (recorded sign-off figures, not a run on these files)"
    rows = {row["figure"]: float(row["value"]) for row in csv.DictReader(open(args.recorded))
            if row["name"] == "ldpc_codec"}
    if "setup_slack_ns" in rows:
        reference[("setup", "SS")] = 1000 * rows["setup_slack_ns"]
    if "hold_slack_ns" in rows:
        reference[("hold", "FF")] = 1000 * rows["hold_slack_ns"]
else:
    print("FAIL no sign-off report and no recorded figures to compare with")
    sys.exit(1)

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

print(f"sign-off figures from {source}")
print(f"{'check':<8} {'corner':<6} {'read-back ps':>12} {'sign-off ps':>12} {'difference':>10}")
failures = []
compared = 0
for (check, corner), slack in sorted(measured.items(), key=lambda item: (item[0][1], item[0][0])):
    if (check, corner) in reference:
        signed = reference[(check, corner)]
        difference = slack - signed
        compared += 1
        print(f"{check:<8} {corner:<6} {slack:>12.2f} {signed:>12.2f} {difference:>+10.2f}")
        if abs(difference) > args.tolerance:
            failures.append(f"{check} at {corner} is {difference:+.2f} ps from sign-off's, over {args.tolerance} ps")
    else:
        print(f"{check:<8} {corner:<6} {slack:>12.2f} {'-':>12} {'-':>10}")
for key in (("setup", "SS"), ("hold", "FF")):
    if key not in measured or key not in reference:
        failures.append(f"{key[0]} at {key[1]} was not compared")
for failure in failures:
    print("FAIL " + failure)
if failures:
    sys.exit(1)
print(f"compare_slack: passed, {compared} figures within {args.tolerance} ps")
