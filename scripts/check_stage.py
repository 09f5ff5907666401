#!/usr/bin/env python3
"""Placed slack of one level against the pending list.

Negative setup or hold slack at placement fails unless signoff/pending lists it under
placed_setup_LEVEL or placed_hold_LEVEL. A listed row whose slack is no longer negative fails too,
so the list stays true.
"""
import re
import sys


def main(level, report_path, pending_path):
    try:
        report = open(report_path).read()
    except OSError as error:
        sys.exit(f"FAIL {level}: no timing report ({error})")
    try:
        pending = open(pending_path).read()
    except OSError as error:
        sys.exit(f"FAIL {level}: no pending list ({error})")

    listed = {line.split()[0] for line in pending.splitlines() if line.strip() and not line.startswith("#")}
    failures = []
    for check, kind in (("max", "setup"), ("min", "hold")):
        found = re.search(rf"^worst slack {check} (-?\d+(?:\.\d+)?)\s*$", report, re.M)
        if not found:
            failures.append(f"the report has no 'worst slack {check}' line")
            continue
        slack = float(found[1])
        key = f"placed_{kind}_{level}"
        print(f"{level}: placed {kind} slack {slack} ps")
        if slack < 0 and key not in listed:
            failures.append(f"{kind} slack {slack} ps is negative and {key} is not pending")
        if slack >= 0 and key in listed:
            failures.append(f"{key} is pending but {kind} slack is {slack} ps")
    for failure in failures:
        print(f"FAIL {level}: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {level}: placed slack")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: check_placed_slack.py LEVEL REPORT PENDING")
    main(*sys.argv[1:])
