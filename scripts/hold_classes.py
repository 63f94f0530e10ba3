#!/usr/bin/env python3
"""Hold buffers of the top by path class."""
import argparse
import collections
import sys

import odb

CLASSES = ("sample inputs", "other inputs", "spine to lane", "lane to spine", "spine internal", "scan")


def say(text):
    print(f"hold_classes: {text}", flush=True)


def is_buffer(inst):
    master = inst.getMaster().getName()
    return master.startswith(("BUF", "HB")) and not inst.getName().startswith("clk")


def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("pin", iterm)
    return None


def source(net):
    """Follow buffers back from a net to the first driver that is no buffer."""
    for _ in range(200):
        found = driver_of(net)
        if found is None or found[0] == "port":
            return found
        inst = found[1].getInst()
        if not is_buffer(inst):
            return found
        net = inst.findITerm("A").getNet()
    return None


def sinks(net, seen=None):
    """Follow buffers forward from a net to the pins and ports that are no buffer."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            output = inst.findITerm("Y").getNet()
            if output is not None:
                found += sinks(output)
        else:
            found.append(("pin", iterm))
    return found


def classify(start, ends):
    names = [end[1] if end[0] == "port" else end[1].getMTerm().getName() for end in ends]
    if any(end[0] == "port" and end[1].startswith("scan") for end in ends) or "SI" in names:
        return "scan"
    if start is not None and start[0] == "port":
        if start[1].startswith("scan"):
            return "scan"
        return "sample inputs" if start[1].startswith("smp") else "other inputs"
    if any(end[0] == "pin" and end[1].getInst().getMaster().isBlock() for end in ends):
        return "spine to lane"
    if start is not None and start[1].getInst().getMaster().isBlock():
        return "lane to spine"
    return "spine internal"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold buffers")
    args = parser.parse_args()

    say(f"reading {args.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    counts = collections.Counter()
    total = 0
    for inst in block.getInsts():
        if not inst.getName().startswith(args.prefix) or not is_buffer(inst):
            continue
        total += 1
        start = source(inst.findITerm("A").getNet())
        counts[classify(start, sinks(inst.findITerm("Y").getNet()))] += 1
    if not total:
        sys.exit(f"hold_classes: FAIL, no instance named {args.prefix}* in {args.odb}")
    say(f"{total} hold buffers among {len(block.getInsts())} instances")
    for name in CLASSES:
        print(f"{name:16s} {counts[name]:6d}")


if __name__ == "__main__":
    main()
