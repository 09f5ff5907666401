#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def read_pending(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.strip().partition(" ")
            rows[key] = reason.strip()
    return rows


def expected_keys(mode, corner):
    if corner == "slow":
        return [f"flat_setup_{mode}", f"flat_hold_slow_{mode}"]
    return [f"flat_hold_{corner}_{mode}"]


def main(pending_path, report_paths):
    try:
        pending = read_pending(pending_path)
    except OSError as error:
        sys.exit(f"FAIL: no pending list ({error})")

    failures = []
    slacks = {}
    corners_by_mode = {}
    for report_path in report_paths:
        name = Path(report_path).name
        found = re.fullmatch(r"(\w+)\.(slow|fast)\.txt", name)
        if not found:
            failures.append(f"{name} is not named MODE.CORNER.txt")
            continue
        mode, corner = found.groups()
        corners_by_mode.setdefault(mode, set()).add(corner)
        try:
            text = Path(report_path).read_text()
        except OSError as error:
            failures.append(f"no report for {mode} at the {corner} corner ({error})")
            continue
        lines = re.findall(r"^slack (\w+) (-?\d+(?:\.\d+)?) ps$", text, re.M)
        found_keys = [key for key, _ in lines]
        for key in expected_keys(mode, corner):
            if found_keys.count(key) != 1:
                failures.append(f"{name} has {found_keys.count(key)} lines for {key}, not 1")
        for key, value in lines:
            if key not in expected_keys(mode, corner):
                failures.append(f"{name} has an unexpected line for {key}")
            slacks[key] = float(value)

    for mode, corners in sorted(corners_by_mode.items()):
        if corners != {"slow", "fast"}:
            failures.append(f"mode {mode} was timed only at {', '.join(sorted(corners))}")

    print(f"{'key':28} {'slack ps':>10}  verdict")
    for key, slack in sorted(slacks.items()):
        listed = key in pending
        if slack < 0 and not listed:
            verdict = "FAIL"
            failures.append(f"{key} is {slack} ps and not pending")
        elif slack < 0:
            verdict = "open (pending)"
        elif listed:
            verdict = "FAIL"
            failures.append(f"{key} is pending but its slack is {slack} ps")
        else:
            verdict = "pass"
        print(f"{key:28} {slack:10.1f}  {verdict}")

    # A flat row that names no measured key is a typo or a removed mode.
    for key in pending:
        if key.startswith("flat_") and key not in slacks:
            failures.append(f"pending row {key} matches no flat timing figure")

    if not slacks:
        failures.append("no slack figure was read")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    opened = sum(1 for key, slack in slacks.items() if slack < 0)
    print(f"OPEN: flat timing, {opened} misses pending" if opened else "PASS: flat timing")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: check_flat.py PENDING MODE.CORNER.txt...")
    main(sys.argv[1], sys.argv[2:])
