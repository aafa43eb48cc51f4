#!/usr/bin/env python3
"""Verdict of the project's own checks in `make signoff`, against signoff/pending.

Each own check has run and left a log and an exit status. A check that exited
0 passed. A failed check is OPEN only when every failure in its log is one
that this script can read and each of them stands under a row of the pending
list whose key starts with 'own_'; anything else in a failed log (a crash, an
unknown FAIL line, a count that does not add up) makes it FAIL. As with the
sign-off command's own rows, an 'own_' row under which nothing fails is itself
a failure, so that a closed target cannot keep its row.

    own_verdict.py --pending signoff/pending --logs DIR STEP=STATUS ...

prints one line a check and a summary, and exits 0 when nothing failed (every
check passed or is open) and 1 otherwise.

Failure keys:
    check-overflow  own_grt_overflow              global-route overflow
    check-slack     own_stage_margins:STAGE       a stage margin missed
A row 'own_stage_margins' covers every stage, 'own_stage_margins:floorplan'
that stage alone.
"""

import argparse
import os
import re
import sys


def read_pending(path):
    """Own rows of the pending list: {key: reason}."""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            parts = text.split(None, 1)
            key = parts[0]
            if not key.startswith("own_"):
                continue
            if len(parts) < 2 or not parts[1].strip():
                raise ValueError(f"{path}:{number}: row {key} has no reason")
            if key in rows:
                raise ValueError(f"{path}:{number}: row {key} stands twice")
            rows[key] = parts[1].strip()
    return rows


def fail_lines(lines):
    return [line for line in lines if line.startswith("FAIL")]


def failures_overflow(lines):
    """Keys of a failed check-overflow log, or an error message."""
    fails = fail_lines(lines)
    pattern = re.compile(r"^FAIL global-route overflow of (\d+) tracks$")
    matched = [pattern.match(line) for line in fails]
    if len(fails) != 1 or not matched[0]:
        return None, "failures other than one overflow count: " + "; ".join(fails or ["none printed"])
    counts = [re.match(r"^global-route overflow: (\d+) tracks", line) for line in lines]
    counts = [match.group(1) for match in counts if match]
    if counts != [matched[0].group(1)]:
        return None, "the overflow count and the failure disagree"
    return [("own_grt_overflow", f"{matched[0].group(1)} tracks")], None


def failures_slack(lines):
    """Keys of a failed check-slack log, or an error message."""
    fails = fail_lines(lines)
    if fails:
        return None, "failures other than stage margins: " + "; ".join(fails)
    totals = [re.match(r"^slack_tables: (\d+) failures$", line) for line in lines]
    totals = [int(match.group(1)) for match in totals if match]
    if len(totals) != 1:
        return None, "no single count of failures (slack_tables: N failures)"
    missed = []
    pattern = re.compile(r"^margin (\S+)\s+wns loss\s+(-?[\d.]+) ps, 95% loss\s+(-?[\d.]+) ps, margin (\d+) ps: missed$")
    for line in lines:
        match = pattern.match(line)
        if match:
            stage, wns_loss, loss, margin = match.groups()
            missed.append((f"own_stage_margins:{stage}",
                           f"{stage}: 95% loss {loss} ps, worst {wns_loss} ps, margin {margin} ps"))
    if len(missed) != totals[0]:
        return None, f"{totals[0]} failures counted, {len(missed)} of them stage margins"
    return missed, None


PARSERS = {
    "check-overflow": failures_overflow,
    "check-slack": failures_slack,
}


def covering_row(key, rows):
    """The pending row that covers a failure key, or None."""
    if key in rows:
        return key
    name = key.split(":", 1)[0]
    for candidate in (name, name + ":*"):
        if candidate in rows:
            return candidate
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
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
        keys, error = PARSERS[step](lines)
        if error:
            print(f"{step}: FAIL ({error}; log {log})")
            counts["FAIL"] += 1
            continue
        uncovered = [key for key, _ in keys if covering_row(key, rows) is None]
        if not keys or uncovered:
            print(f"{step}: FAIL (not in the pending list: {', '.join(uncovered) or 'no failure read'}; log {log})")
            counts["FAIL"] += 1
            continue
        for key, text in keys:
            used.add(covering_row(key, rows))
        print(f"{step}: OPEN ({'; '.join(f'{covering_row(key, rows)}: {text}' for key, text in keys)})")
        counts["OPEN"] += 1

    for key in sorted(set(rows) - used):
        print(f"pending row {key}: FAIL (nothing fails under it; remove the row)")
        counts["FAIL"] += 1

    verdict = "FAIL" if counts["FAIL"] else ("OPEN" if counts["OPEN"] else "PASS")
    print(f"own checks: {verdict} ({counts['pass']} passed, {counts['OPEN']} open, {counts['FAIL']} failed)")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
