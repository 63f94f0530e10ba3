#!/usr/bin/env python3
"""Merge two SPEF estimates of one netlist: the clock nets from one, every other net from the other.

usage: merge_spef.py --signal FILE --clock FILE --out FILE

Both files must come from the same database, so that their headers and name maps are the same; the clock nets
are those whose names start with clk. The merge fails on differing name maps, a file without nets, or a clock net
that the clock file lacks.
"""
import argparse
import pathlib
import sys


def fail(text):
    sys.exit(f"merge_spef: FAIL, {text}")


def split(path):
    """The text before the first net, and each net's section with its name as the map gives it."""
    if not path.is_file():
        fail(f"no SPEF {path}")
    text = path.read_text()
    first = text.find("\n*D_NET ")
    if first < 0:
        fail(f"no net in {path}")
    head = text[:first + 1]
    names = {}
    in_map = False
    for line in head.splitlines():
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            parts = line.split()
            if len(parts) == 2 and parts[0].startswith("*"):
                names[parts[0]] = parts[1]
            elif parts:
                in_map = False
    sections = []
    for chunk in text[first + 1:].split("\n*D_NET ")[0:]:
        body = chunk if chunk.startswith("*D_NET ") else "*D_NET " + chunk
        reference = body.split()[1]
        sections.append((names.get(reference, reference), body.rstrip("\n") + "\n"))
    return head, names, sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signal", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    signal_head, signal_names, signal_sections = split(pathlib.Path(args.signal))
    _, clock_names, clock_sections = split(pathlib.Path(args.clock))
    if signal_names != clock_names:
        fail("the two files' name maps differ")
    clocks = {name: body for name, body in clock_sections if name.startswith("clk")}
    merged = []
    replaced = 0
    for name, body in signal_sections:
        if name.startswith("clk"):
            if name not in clocks:
                fail(f"clock net {name} is missing from {args.clock}")
            body = clocks[name]
            replaced += 1
        merged.append(body)
    pathlib.Path(args.out).write_text(signal_head + "\n".join(merged))
    print(f"merge_spef: {len(merged)} nets, {replaced} clock nets from {args.clock}")


if __name__ == "__main__":
    main()
