#!/usr/bin/env python3
"""Routing demand of the top's channels, spine and pin strips, from a database's global-route guides.

Run inside OpenROAD: openroad -python -exit scripts/route_demand.py --odb FILE [--adjustment 0.25]

Each net that a guide takes through a routing cell on a layer counts as one track of that layer in that cell, and
the cell's capacity is its tracks on the layer less the router's adjustment. For each region and layer the script
prints the mean use of the cells and the use at the 95th percentile and at the worst cell, so that two routes of
one floorplan can be set side by side. It reads the guides, not the router's own capacity, so it is an estimate of
the congestion map, not the router's figure. It fails on a database without lanes, a routing grid or guides.
"""
import argparse
import collections
import pathlib
import sys

import odb

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")


def say(text):
    print(f"route_demand: {text}", flush=True)


def fail(text):
    sys.exit(f"route_demand: FAIL, {text}")


def regions(lanes, die):
    """Named boxes: the spine, the channels between the lanes of each row, and the four pin strips."""
    south = sorted((box for box in lanes if box[1] < die[3] / 2), key=lambda box: box[0])
    north = sorted((box for box in lanes if box[1] >= die[3] / 2), key=lambda box: box[0])
    if len(south) != 4 or len(north) != 4:
        fail("expected two rows of four lanes")
    found = {"spine": (die[0], south[0][3], die[2], north[0][1]),
             "south strip": (die[0], die[1], die[2], south[0][1]),
             "north strip": (die[0], north[0][3], die[2], die[3]),
             "west strip": (die[0], south[0][1], south[0][0], north[0][3]),
             "east strip": (south[-1][2], south[0][1], die[2], north[0][3])}
    for row, boxes in (("south", south), ("north", north)):
        for index in range(3):
            found[f"{row} channel {index + 1}"] = (boxes[index][2], boxes[index][1], boxes[index + 1][0], boxes[index][3])
    return found


def open_top(path, fail):
    """The top's block, its eight lanes' boxes and its die box, in database units."""
    if not pathlib.Path(path).is_file():
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    lanes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in
             (inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock())]
    if len(lanes) != 8:
        fail(f"found {len(lanes)} lanes, not 8")
    die_box = block.getDieArea()
    return block, lanes, (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--adjustment", type=float, default=0.25)
    args = parser.parse_args()
    block, lanes, die = open_top(args.odb, fail)
    tech = block.getDb().getTech()
    grid = block.getGCellGrid()
    if grid is None:
        fail("the database has no global-routing grid")
    xs = list(grid.getGridX()) + [die[2]]
    ys = list(grid.getGridY()) + [die[3]]
    pitch = {}
    for name in LAYERS:
        layer = tech.findLayer(name)
        pitch[name] = (layer.getPitch(), layer.getDirection())

    def cell_range(low, high, edges):
        first = max(0, next(index for index, edge in enumerate(edges) if edge > low) - 1)
        last = first
        while last + 1 < len(edges) - 1 and edges[last + 1] < high:
            last += 1
        return range(first, last + 1)

    use = collections.Counter()
    guides = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        seen = set()
        for guide in net.getGuides():
            name = guide.getLayer().getName()
            if name not in pitch:
                continue
            box = guide.getBox()
            guides += 1
            for column in cell_range(box.xMin(), box.xMax(), xs):
                for row in cell_range(box.yMin(), box.yMax(), ys):
                    seen.add((name, column, row))
        for key in seen:
            use[key] += 1
    if not guides:
        fail("the database holds no guides")
    say(f"{args.odb}: {guides} guides")

    named = regions(lanes, die)
    print(f"{'region':<18}" + "".join(f"{name:>16}" for name in LAYERS))
    print(f"{'':<18}" + "".join(f"{'mean p95 max':>16}" for _ in LAYERS))
    for region, (xl, yl, xh, yh) in named.items():
        columns = [index for index in range(len(xs) - 1) if xs[index] >= xl and xs[index + 1] <= xh]
        rows = [index for index in range(len(ys) - 1) if ys[index] >= yl and ys[index + 1] <= yh]
        line = f"{region:<18}"
        for name in LAYERS:
            step, direction = pitch[name]
            ratios = []
            for column in columns:
                for row in rows:
                    span = (ys[row + 1] - ys[row]) if direction == "HORIZONTAL" else (xs[column + 1] - xs[column])
                    capacity = span / step * (1 - args.adjustment)
                    ratios.append(use[(name, column, row)] / capacity)
            if not ratios:
                line += f"{'-':>16}"
                continue
            ratios.sort()
            mean = sum(ratios) / len(ratios)
            line += f"{100 * mean:5.0f}{100 * ratios[int(0.95 * (len(ratios) - 1))]:5.0f}{100 * ratios[-1]:6.0f}"
        print(line)
    say("use in % of each cell's tracks less the adjustment")


if __name__ == "__main__":
    main()
