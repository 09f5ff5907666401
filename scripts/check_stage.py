#!/usr/bin/env python3
"""Slack of one level at one stage, and the router's results, against the pending list.

A stage report gives 'worst slack max N' and 'worst slack min N' lines, and a routed one also an
'unrouted nets N' line. Negative slack, an unrouted net or a router DRC violation fails unless
signoff/pending lists the key (STAGE_setup_LEVEL, STAGE_hold_LEVEL, STAGE_open_LEVEL or
STAGE_drc_LEVEL). A listed row whose miss is gone fails too, so the list stays true.
"""
import re
import sys


def read(path, what):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f"FAIL: no {what} ({error})")


def main(stage, level, report_path, pending_path, drc_path=None):
    report = read(report_path, "timing report")
    pending = read(pending_path, "pending list")
    listed = {line.split()[0] for line in pending.splitlines() if line.strip() and not line.startswith("#")}
    failures = []

    def judge(key, missed, text):
        print(f"{level}: {stage} {text}")
        if missed and key not in listed:
            failures.append(f"{text}, and {key} is not pending")
        if not missed and key in listed:
            failures.append(f"{key} is pending but {text}")

    for check, kind in (("max", "setup"), ("min", "hold")):
        found = re.search(rf"^worst slack {check} (-?\d+(?:\.\d+)?)\s*$", report, re.M)
        if not found:
            failures.append(f"the report has no 'worst slack {check}' line")
            continue
        slack = float(found[1])
        judge(f"{stage}_{kind}_{level}", slack < 0, f"{kind} slack {slack} ps")

    if drc_path is not None:
        found = re.search(r"^unrouted nets (\d+)\s*$", report, re.M)
        if not found:
            failures.append("the report has no 'unrouted nets' line")
        else:
            judge(f"{stage}_open_{level}", int(found[1]) > 0, f"{found[1]} unrouted nets")
        drc = read(drc_path, "router DRC report")
        violations = len(re.findall(r"^\s*violation type:", drc, re.M))
        if drc.strip() and violations == 0:
            failures.append(f"the router DRC report {drc_path} has text but no violation entries")
        judge(f"{stage}_drc_{level}", violations > 0, f"{violations} router DRC violations")

    for failure in failures:
        print(f"FAIL {level}: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {level}: {stage}")


if __name__ == "__main__":
    if len(sys.argv) not in (5, 6):
        sys.exit("usage: check_stage.py STAGE LEVEL REPORT PENDING [ROUTER_DRC_REPORT]")
    main(*sys.argv[1:])
