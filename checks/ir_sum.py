#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

# The specification shares 3% per rail between the levels, since a cell in a
# lane sees the lane's drop on top of the top's.
LIMIT_PCT = 3.0

# Each level's sign-off run, in the folder that signoff writes by default
DEFAULT_FOLDERS = ["build/signoff/peq_lane", "build/signoff/peq_top"]

# signoff's ir check gives one item per supply net, named drop/NET, whose text
# begins with the drop as a share of the supply ("0.41 % (at most 0.5), ...").
ITEM = re.compile(r"drop/(\S+)")
SHARE = re.compile(r"([0-9.eE+-]+) % \(at most")


def fail(reason):
    print(f"error: {reason}")
    print("ir_sum fail")
    sys.exit(1)


def drops(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        fail(f"missing {report}")
    try:
        run = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report} is not JSON: {error}")
    check = run.get("checks", {}).get("ir")
    if not check:
        fail(f"{report} has no ir check")
    found = {}
    for item in check.get("items", []):
        name = ITEM.fullmatch(item.get("name", ""))
        if not name:
            continue
        share = SHARE.match(item.get("text", ""))
        if not share:
            fail(f"{report}: {item['name']} has no figure ({item.get('text', '')})")
        found[name.group(1)] = float(share.group(1))
    if not found:
        fail(f"{report}: the ir check has no drop per supply net")
    return run.get("top", folder), found


def main():
    folders = sys.argv[1:] or DEFAULT_FOLDERS
    if len(folders) != 2:
        fail("usage: ir_sum.py [LANE_RUN_FOLDER TOP_RUN_FOLDER]")
    levels = [drops(folder) for folder in folders]
    names = [name for name, _ in levels]
    if names[0] == names[1]:
        fail(f"both folders hold runs of {names[0]}")
    rails = set(levels[0][1]) | set(levels[1][1])
    failed = False
    for rail in sorted(rails):
        for name, found in levels:
            if rail not in found:
                fail(f"{name} has no drop for {rail}")
            print(f"target ir_drop_pct.{rail}.{name} {found[rail]:.3f} - report")
        total = sum(found[rail] for _, found in levels)
        verdict = "pass" if total <= LIMIT_PCT else "fail"
        failed |= verdict == "fail"
        print(f"target ir_drop_pct.{rail}.sum {total:.3f} <={LIMIT_PCT} {verdict}")
    print(f"ir_sum {'fail' if failed else 'pass'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
