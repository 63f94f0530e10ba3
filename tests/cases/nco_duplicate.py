#!/usr/bin/env python3
# Lane netlist with one NCO flop duplicated

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Add a second flop on the D net of one NCO register bit.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", default="nco.phase_sum[3]")
    parser.add_argument("--copy", default="phase_spare[3]")
    args = parser.parse_args()

    # Find the flop of the register bit
    text = open(args.netlist).read()
    pattern = re.compile(rf"\n([ \t]*)(\w+)\s+\\{re.escape(args.register)}(\$_\w+_)?\s+\((.*?)\);", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"nco_duplicate: flop {args.register} not found in {args.netlist}")

    # Give the copy its own name and output net
    indent, cell, suffix, pins = match.group(1), match.group(2), match.group(3) or "", match.group(4)
    output = f"\\{args.copy}_q "
    pins, count = re.subn(r"\.(QN?)\s*\(([^)]*)\)", lambda pin: f".{pin.group(1)}({output})", pins, count=1)
    if count != 1:
        sys.exit(f"nco_duplicate: flop {args.register} has no Q or QN pin")
    copy = f"\n{indent}wire {output};\n{indent}{cell} \\{args.copy}{suffix} ({pins});"
    text = text[:match.end()] + copy + text[match.end():]
    open(args.output, "w").write(text)
    print(f"nco_duplicate: {args.copy} copies {args.register} ({cell}) on the same D net")


if __name__ == "__main__":
    main()
