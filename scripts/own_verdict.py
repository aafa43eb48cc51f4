#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# own_verdict.py : own checks of make signoff against signoff/pending
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

# own rows that a failure can stand under, with the unit of each row's figure
ROW_UNITS = {
    "own_grt_overflow":     "tracks",
    "own_floorplan_margin": "ps",
}

# ------------------------------------------------------------------------------
# Pending list
# ------------------------------------------------------------------------------


def read_pending(path):
    """Own rows of the pending list, {key: figure}."""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            parts = text.split(None, 1)
            key = parts[0]

            # NAME:CHECK rows belong to the sign-off command
            if ":" in key:
                continue
            if len(parts) < 2 or not parts[1].strip():
                raise ValueError(f"{path}:{number}: row {key} has no reason")
            if key in rows:
                raise ValueError(f"{path}:{number}: row {key} stands twice")

            figure = re.match(r"(\d+(?:\.\d+)?) ([A-Za-z]+)\b", parts[1].strip())
            unit = ROW_UNITS.get(key)
            if not figure or (unit and figure.group(2) != unit):
                raise ValueError(f"{path}:{number}: row {key} does not open with its figure"
                                 f" in {unit or 'a unit'}")
            rows[key] = float(figure.group(1))
    return rows


# ------------------------------------------------------------------------------
# Failures of each check
# ------------------------------------------------------------------------------

# Each parser returns (failures, error). A failure is (row key, figure, text),
# with no key where no row can cover it.


def fail_lines(lines):
    return [line for line in lines if line.startswith("FAIL")]


def failures_overflow(lines):
    fails = fail_lines(lines)
    pattern = re.compile(r"^FAIL global-route overflow of (\d+) tracks$")
    matched = [pattern.match(line) for line in fails]
    if len(fails) != 1 or not matched[0]:
        return None, "failures other than one overflow count: " + "; ".join(fails or ["none printed"])

    counts = [re.match(r"^global-route overflow: (\d+) tracks", line) for line in lines]
    counts = [match.group(1) for match in counts if match]
    if counts != [matched[0].group(1)]:
        return None, "the overflow count and the failure disagree"

    tracks = matched[0].group(1)
    return [("own_grt_overflow", float(tracks), f"{tracks} tracks")], None


def failures_slack(lines):
    fails = fail_lines(lines)
    if fails:
        return None, "failures other than stage margins: " + "; ".join(fails)

    totals = [re.match(r"^slack_tables: (\d+) failures$", line) for line in lines]
    totals = [int(match.group(1)) for match in totals if match]
    if len(totals) != 1:
        return None, "no single count of failures (slack_tables: N failures)"

    # Only the floorplan's 95% loss can stand under a row. Its worst loss and
    # every other stage stay live.
    failures = []
    stages = 0
    pattern = re.compile(r"^margin (\S+)\s+wns loss\s+(-?\d+(?:\.\d+)?) ps, 95% loss\s+(-?\d+(?:\.\d+)?) ps, "
                         r"margin (\d+) ps: missed$")
    for line in lines:
        match = pattern.match(line)
        if not match:
            continue
        stages += 1
        stage, worst, loss, margin = match.groups()
        if stage != "floorplan":
            failures.append((None, None, f"{stage}: 95% loss {loss} ps, worst {worst} ps, margin {margin} ps"))
            continue

        found = len(failures)
        if float(worst) > float(margin):
            failures.append((None, None, f"floorplan: worst loss {worst} ps, margin {margin} ps"))
        if float(loss) > float(margin):
            failures.append(("own_floorplan_margin", float(loss), f"floorplan: 95% loss {loss} ps, margin {margin} ps"))
        if len(failures) == found:
            failures.append((None, None, f"floorplan: missed with both losses within {margin} ps"))

    if stages != totals[0]:
        return None, f"{totals[0]} failures counted, {stages} of them stage margins"
    return failures, None


PARSERS = {
    "check-overflow": failures_overflow,
    "check-slack": failures_slack,
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Own checks of make signoff against signoff/pending.")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--logs", required=True, help="folder of STEP.log")
    parser.add_argument("steps", nargs="+", metavar="STEP=STATUS")
    args = parser.parse_args()

    try:
        rows = read_pending(args.pending)
    except (OSError, ValueError) as error:
        print(f"own checks: FAIL, pending list unread: {error}")
        return 1

    used = set()
    counts = {"pass": 0, "OPEN": 0, "FAIL": 0}
    for item in args.steps:
        step, _, status = item.partition("=")
        if not status.isdigit():
            print(f"{step}: FAIL (no exit status given)")
            counts["FAIL"] += 1
            continue
        log = os.path.join(args.logs, step + ".log")
        if int(status) == 0:
            print(f"{step}: pass")
            counts["pass"] += 1
            continue

        try:
            with open(log, errors="replace") as handle:
                lines = [line.rstrip("\n") for line in handle]
        except OSError as error:
            print(f"{step}: FAIL (log unread: {error})")
            counts["FAIL"] += 1
            continue
        if step not in PARSERS:
            print(f"{step}: FAIL (log {log})")
            counts["FAIL"] += 1
            continue
        failures, error = PARSERS[step](lines)
        if error:
            print(f"{step}: FAIL ({error}; log {log})")
            counts["FAIL"] += 1
            continue

        # a failure is open only within the figure of its row
        covered = []
        beyond = []
        for key, figure, text in failures:
            if key not in rows:
                beyond.append(f"{text}, no row")
                continue
            used.add(key)
            limit = f"{rows[key]:g} {ROW_UNITS[key]}"
            if figure > rows[key]:
                beyond.append(f"{text}, beyond {key} at {limit}")
            else:
                covered.append(f"{key}: {text}, row at {limit}")
        if not failures or beyond:
            print(f"{step}: FAIL ({'; '.join(beyond) or 'no failure read'}; log {log})")
            counts["FAIL"] += 1
            continue
        print(f"{step}: OPEN ({'; '.join(covered)})")
        counts["OPEN"] += 1

    for key in sorted(set(rows) - used):
        print(f"pending row {key}: FAIL (nothing fails under it; remove the row)")
        counts["FAIL"] += 1

    verdict = "FAIL" if counts["FAIL"] else ("OPEN" if counts["OPEN"] else "PASS")
    print(f"own checks: {verdict} ({counts['pass']} passed, {counts['OPEN']} open, {counts['FAIL']} failed)")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
