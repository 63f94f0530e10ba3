#!/usr/bin/env python3
# Scan netlist with one chain link cut

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Tie the scan input of one mid-chain flop low.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    args = parser.parse_args()

    # Pick the middle flop of the first chain in the report
    flops = []
    for line in open(args.chains):
        if line.startswith("chain") and flops:
            break
        if line.startswith("  "):
            flops.append(line.strip().replace("\\", ""))
    if not flops:
        sys.exit("scan_cut_link: no chain in the report")
    victim = flops[len(flops) // 2]

    # Rewrite its SI connection
    text = open(args.netlist).read()
    name = re.escape(victim)
    pattern = re.compile(rf"(\s\\?{name}\s+\((?:[^;]*?))\.SI\(([^)]*)\)", re.S)
    text, count = pattern.subn(r"\1.SI(1'b0)", text, count=1)
    if count != 1:
        sys.exit(f"scan_cut_link: flop {victim} not found in {args.netlist}")
    open(args.output, "w").write(text)
    print(f"scan_cut_link: cut the chain at {victim}, flop {len(flops) // 2} of {len(flops)}")


if __name__ == "__main__":
    main()
