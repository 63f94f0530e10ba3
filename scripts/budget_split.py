#!/usr/bin/env python3
"""Check the lane budget split against what each level takes on the lane-to-top paths.

usage: budget_split.py --sdc LANE_SDC --lane LANE_SIDES --top TOP_SLACKS [--margin PS]

LANE_SIDES and TOP_SLACKS are scripts/port_sides.tcl's tables of one corner: the lane's side of each registered
port (what it takes, setup uncertainty included) and each lane pin's worst setup slack at the top, timed against
the lane's view. The top's side of a port is the period less the lane's side and that slack: the rest of the path,
uncertainty included. The split holds where the lane's share covers its worst side plus the margin, and the share
outside covers the top's worst side. Fails on a port missing from either table, an unparsed line, or a split that
does not hold.
"""
import argparse
import pathlib
import re
import sys


def fail(text):
    sys.exit(f"budget_split: FAIL, {text}")


def table(path, kind):
    if not pathlib.Path(path).is_file():
        fail(f"no table {path}")
    period = None
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] in ("level", "corner"):
            continue
        if fields[0] == "period" and len(fields) == 2:
            period = float(fields[1])
        elif fields[0] == kind and len(fields) >= 4 and fields[1] in ("input", "output"):
            rows[(fields[1], fields[2])] = (float(fields[3]), fields[4] if len(fields) > 4 else fields[2])
        else:
            fail(f"unparsed line in {path}: {line}")
    if period is None or not rows:
        fail(f"{path} gives no period or no {kind} ports")
    return period, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--margin", type=float, default=10.0)
    args = parser.parse_args()

    text = pathlib.Path(args.sdc).read_text()
    shares = {}
    for direction in ("input", "output"):
        found = re.search(rf"^set lane_{direction}_share ([\d.]+)$", text, re.M)
        if not found:
            fail(f"{args.sdc} sets no lane_{direction}_share")
        shares[direction] = float(found.group(1))
    period, lane = table(args.lane, "lane")
    top_period, top = table(args.top, "top")
    if abs(period - top_period) > 0.05:
        fail(f"the lane's period {period} differs from the top's {top_period}")
    if set(lane) != set(top):
        missing = sorted(set(lane) ^ set(top))
        fail(f"ports in one table only: {' '.join(name for _, name in missing[:8])}")

    failures = []
    print(f"{'':7} {'lane side':>22} {'top side':>30} {'lane share':>11} {'outside':>9}")
    for direction in ("input", "output"):
        ports = [key for key in lane if key[0] == direction]
        lane_port = max(ports, key=lambda key: lane[key][0])
        lane_side = lane[lane_port][0]
        top_port = max(ports, key=lambda key: period - lane[key][0] - top[key][0])
        top_side = period - lane[top_port][0] - top[top_port][0]
        outside = shares[direction] * period
        share = period - outside
        print(f"{direction + 's':7} {lane_side:7.1f} {lane_port[1]:>14} {top_side:7.1f} {top[top_port][1]:>22}"
              f" {share:11.1f} {outside:9.1f}")
        if share < lane_side + args.margin:
            failures.append(f"{direction}s: the lane's share {share:.1f} ps is under its side {lane_side:.1f} ps"
                            f" plus {args.margin:g} ps")
        if outside < top_side:
            failures.append(f"{direction}s: the share outside, {outside:.1f} ps, is under the top's side"
                            f" {top_side:.1f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        fail(f"{len(failures)} of 4 shares do not hold")
    print("budget_split: PASS")


if __name__ == "__main__":
    main()
