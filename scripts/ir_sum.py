#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


class Unreadable(Exception):
    pass


def drops(path):
    """Static drop in percent of the supply, per rail where the report gives rails."""
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    places = [report.get("figures", {})]
    places.append(report.get("checks", {}).get("ir", {}).get("figures", {}))
    for figures in places:
        rails = {}
        for key, value in figures.items():
            match = re.fullmatch(r"ir_drop_pct(?:_(\w+))?", key)
            if not match or not isinstance(value, (int, float)):
                continue
            rails[match.group(1) or "worst rail"] = float(value)
        if rails:
            return rails
    raise Unreadable(f"{path} has no ir_drop_pct figure")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="the lane's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # The lane's drop is measured from its own pins and the top's to those
    # pins, so the two add on every rail.
    try:
        lane = drops(arguments.lane)
        top = drops(arguments.top)
    except Unreadable as error:
        print(f"ir_sum: {error}")
        print("ir_sum: FAIL, no figure")
        return 1

    rails = sorted(set(lane) & set(top)) or ["worst rail"]
    if rails == ["worst rail"] and "worst rail" not in lane:
        lane = {"worst rail": max(lane.values())}
    if rails == ["worst rail"] and "worst rail" not in top:
        top = {"worst rail": max(top.values())}
    lines = []
    worst = 0.0
    for rail in rails:
        total = lane[rail] + top[rail]
        worst = max(worst, total)
        lines.append(f"{rail}: lane {lane[rail]:.3f}% + top {top[rail]:.3f}% = {total:.3f}%, limit {arguments.limit:g}%")

    os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    verdict = "PASS" if worst <= arguments.limit else "FAIL"
    print(f"ir_sum: {verdict}, {'; '.join(lines)}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
