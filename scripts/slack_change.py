#!/usr/bin/env python3
"""Slack of the flat design's endpoints before and after a change, by mode and corner."""

import argparse
import collections
import glob
import json
import os
import re
import sys


def read_endpoints(folder):
    """Return {(check, mode, corner): {endpoint: slack}} from a folder of endpoint lists."""
    slacks = collections.defaultdict(dict)
    files = sorted(glob.glob(os.path.join(folder, "endpoints_*.tsv")))
    if not files:
        raise SystemExit(f"slack_change: no endpoint lists in {folder}")
    for path in files:
        with open(path) as stream:
            for line in stream:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if fields[0] not in ("setup", "hold"):
                    continue
                slacks[tuple(fields[0:3])][fields[3]] = float(fields[4])
    return slacks


def read_report(path):
    """Return {item: (slack, text)} of the slack check of a sign-off report."""
    with open(path) as stream:
        report = json.load(stream)
    check = report["checks"].get("slack")
    if not check:
        raise SystemExit(f"slack_change: {path} has no slack check")
    items = {}
    for item in check["items"]:
        match = re.match(r"(-?[0-9.e+-]+) ns", item["text"])
        if not match:
            raise SystemExit(f"slack_change: unread slack item in {path}: {item}")
        items[item["name"]] = (float(match.group(1)), item["text"])
    return items


def compare_reports(before_path, after_path, loss):
    """Print the sign-off slack items of two reports side by side."""
    before = read_report(before_path)
    after = read_report(after_path)
    print(f"{'sign-off item':42} {'before':>9} {'after':>9} {'change':>8}")
    for name in sorted(set(before) | set(after)):
        if name not in before or name not in after:
            print(f"{name:42} only in {'after' if name in after else 'before'}")
            continue
        change = after[name][0] - before[name][0]
        mark = "  loses" if change < -loss else ""
        print(f"{name:42} {before[name][0]:9.4f} {after[name][0]:9.4f} {change:+8.4f}{mark}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="folder of endpoint lists before")
    parser.add_argument("after", help="folder of endpoint lists after")
    parser.add_argument("--loss", type=float, default=0.003, help="slack loss to name, in ns")
    parser.add_argument("--reports", nargs=2, metavar="REPORT", help="sign-off report.json before and after")
    args = parser.parse_args()
    if args.reports:
        compare_reports(*args.reports, args.loss)
    before = read_endpoints(args.before)
    after = read_endpoints(args.after)

    # Worst slack of each mode and corner
    print(f"{'check':6} {'mode':11} {'corner':6} {'before':>8} {'after':>8} {'listed':>7}")
    for key in sorted(set(before) | set(after)):
        worst_before = min(before[key].values()) if before.get(key) else None
        worst_after = min(after[key].values()) if after.get(key) else None
        text = [f"{value:8.3f}" if value is not None else "       -" for value in (worst_before, worst_after)]
        print(f"{key[0]:6} {key[1]:11} {key[2]:6} {text[0]} {text[1]} {len(after.get(key, {})):7d}")

    # Endpoints listed in both that lost more than the limit
    losses = 0
    for key in sorted(set(before) & set(after)):
        for endpoint, slack in sorted(after[key].items()):
            if endpoint in before[key] and before[key][endpoint] - slack > args.loss:
                print(f"loss {key[0]} {key[1]} {key[2]} {endpoint}: {before[key][endpoint]:.4f} to {slack:.4f} ns")
                losses += 1
    print(f"slack_change: {losses} endpoints lose more than {args.loss} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
