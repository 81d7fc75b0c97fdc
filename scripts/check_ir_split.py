#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

DROP = re.compile(r"^\s*([0-9]+(?:\.[0-9]+)?)\s*%")


def drops(path, rails, design):
    """Static drop of each rail in percent, from the sign-off command's report."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")
    if design and report.get("top") != design:
        sys.exit(f"FAIL  {path}: a report of {report.get('top')}, not of {design}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not check.get("items"):
        sys.exit(f"FAIL  {path}: no ir check in the report")
    found = {}
    for item in check["items"]:
        name = str(item.get("name", ""))
        if not name.startswith("drop/"):
            continue
        value = DROP.match(str(item.get("text", "")))
        if value is None:
            sys.exit(f"FAIL  {path}: no drop figure in {name}: {item.get('text')!r}")
        found[name[len("drop/"):]] = float(value.group(1))
    missing = [rail for rail in rails if rail not in found]
    if missing:
        sys.exit(f"FAIL  {path}: no drop of {', '.join(missing)}")
    figure = check.get("figures", {}).get("ir_drop_pct", {})
    figure = figure.get("value") if isinstance(figure, dict) else report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        sys.exit(f"FAIL  {path}: no figure ir_drop_pct")
    # the items are rounded to four decimals
    if abs(figure - max(found.values())) > 1e-3:
        sys.exit(f"FAIL  {path}: ir_drop_pct {figure} is not the largest rail drop {max(found.values())}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="report.json of the lane's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--lane-design", help="design name that the lane's report must carry")
    parser.add_argument("--top-design", help="design name that the top's report must carry")
    parser.add_argument("--rail", action="append", default=None)
    parser.add_argument("--lane-limit", type=float, default=1.0)
    parser.add_argument("--top-limit", type=float, default=2.0)
    parser.add_argument("--limit", type=float, default=3.0)
    options = parser.parse_args()

    rails = options.rail or ["VDD", "VSS"]
    lane = drops(options.lane, rails, options.lane_design)
    top = drops(options.top, rails, options.top_design)
    print(f"lane {options.lane}")
    print(f"top {options.top}")

    failed = 0
    for rail in rails:
        for level, value, limit in (("lane", lane[rail], options.lane_limit), ("top", top[rail], options.top_limit),
                                    ("lane and top", lane[rail] + top[rail], options.limit)):
            ok = value <= limit
            failed += not ok
            print(f"{'PASS' if ok else 'FAIL'}  {rail} {level}: {value:.4f}% (at most {limit:g}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
