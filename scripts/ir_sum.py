#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static IR drop summed across the tile's levels
# ============================================================================
import argparse
import json
import os
import re
import sys


class CheckError(Exception):
    pass


def fail(text):
    raise CheckError(text)


# ----------------------------------------------------------------------------
# Drop per rail from one sign-off report
# ----------------------------------------------------------------------------
# Each item of the ir check names its supply net last in its name and gives
# the measured drop as the first percentage of its text, ahead of the limit.
def rail_drops(level, folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{level}: {path} is missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{level}: {path} cannot be read ({error})")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        fail(f"{level}: {path} has no checks")
    check = report["checks"].get("ir")
    if not isinstance(check, dict):
        fail(f"{level}: {path} has no ir check")
    # An ir check that fails under a pending row is 'open': it ran, and its
    # items carry the figures. Any other status is no result.
    if check.get("status") not in ("pass", "fail", "open"):
        fail(f"{level}: the ir check is {check.get('status')!r}, not run to a result")
    items = check.get("items")
    if not isinstance(items, list) or not items:
        fail(f"{level}: the ir check has no items")

    drops = {}
    for item in items:
        name = str(item.get("name", ""))
        text = str(item.get("text", ""))
        if item.get("status") not in ("pass", "fail"):
            fail(f"{level}: ir item {name!r} is {item.get('status')!r}, not run to a result: {text!r}")
        rail = name.split("/")[-1]
        found = re.search(r"(-?\d+(?:\.\d+)?)\s*%", text)
        if not rail or not found:
            fail(f"{level}: ir item {name!r} cannot be read: {text!r}")
        drops[rail] = max(drops.get(rail, 0.0), float(found.group(1)))
    return report.get("verdict", "?"), drops


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="IR drop of the top plus the worst partition, per rail")
    parser.add_argument("--top", required=True, help="LEVEL=FOLDER of the top's report.json")
    parser.add_argument("--partition", action="append", required=True, help="LEVEL=FOLDER of a partition's report.json")
    parser.add_argument("--limit", type=float, default=3.0)
    args = parser.parse_args()

    levels = []
    for pair in [args.top] + args.partition:
        if "=" not in pair:
            fail(f"{pair} is not LEVEL=FOLDER")
        levels.append(pair.split("=", 1))

    reports = {level: rail_drops(level, folder) for level, folder in levels}
    top = levels[0][0]
    partitions = [level for level, _ in levels[1:]]
    for level, (verdict, drops) in reports.items():
        figures = ", ".join(f"{rail} {drop:.2f}%" for rail, drop in sorted(drops.items()))
        print(f"{level:<15} {figures} (sign-off {verdict})")

    failures = []
    rails = sorted(reports[top][1])
    for rail in rails:
        missing = [level for level in partitions if rail not in reports[level][1]]
        if missing:
            failures.append(f"{rail} has no drop at {', '.join(missing)}")
            continue
        worst = max(partitions, key=lambda level: reports[level][1][rail])
        total = reports[top][1][rail] + reports[worst][1][rail]
        good = total <= args.limit
        print(f"{'ok  ' if good else 'FAIL'} {rail}: {reports[top][1][rail]:.2f}% at {top} + "
              f"{reports[worst][1][rail]:.2f}% at {worst} = {total:.2f}% (at most {args.limit:g}%)")
        if not good:
            failures.append(f"{rail} {total:.2f}%")

    if failures:
        print("ir_sum: FAIL (" + "; ".join(failures) + ")")
        return 1
    print(f"ir_sum: PASS ({len(rails)} rails within {args.limit:g}%)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ir_sum: FAIL ({error})")
        sys.exit(1)
    except Exception as error:
        print(f"ir_sum: FAIL (internal error: {error!r})")
        sys.exit(1)
