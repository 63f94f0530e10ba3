#!/usr/bin/env python3
"""Count the top's global-route layer changes in the routing cells at a lane's edges.

Run inside OpenROAD: openroad -python -exit scripts/lane_edge_vias.py --odb FILE [--report FILE]

A layer change is a routing cell that one net's guides cover on two adjacent layers. The cells at a lane's edge are
those that the edge crosses or bounds; a layer change there asks the detailed router for a via and a jog between
the edge and the lane's obstructions, where the top's stuck routes met their shorts. The check passes only when
it counts none there, besides pin access: a change at or below a lane pin's layer, in a cell that holds a pin of
the same net on that lane, which the lane's view leaves open for it. On an edge with the lanes' pins, where the
flow's band blocks only --pin-edge-layers so that the pins and the spine keep the others, a change counts only
where a guide on one of those layers runs as a wire through the cell; a via that passes through one of them, and
the changes between the open layers, are counted apart and not judged. It also counts, for the record, the changes in the next cell outwards, which lie outside the
lane. It fails on a database without lanes, a routing grid or guides.
"""
import argparse
import collections
import pathlib
import sys

import odb

LANE_COUNT = 8


def say(text):
    print(f"lane_edge_vias: {text}", flush=True)


def fail(text):
    sys.exit(f"lane_edge_vias: FAIL, {text}")


def edge_strips(box, width):
    """The four strips of the given half-width about a lane's edges, with the edge's name."""
    xl, yl, xh, yh = box
    return [
        ("south", (xl, yl - width, xh, yl + width)),
        ("north", (xl, yh - width, xh, yh + width)),
        ("west", (xl - width, yl, xl + width, yh)),
        ("east", (xh - width, yl, xh + width, yh)),
    ]


def larger(box, cell):
    """Whether a guide box runs beyond the routing cell, as a wire does."""
    return box[2] - box[0] > cell[2] - cell[0] or box[3] - box[1] > cell[3] - cell[1]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", help="file for the list of layer changes found")
    parser.add_argument("--pin-edge-layers", nargs="+", default=["M6"],
                        help="the layers that the band blocks on an edge with the lanes' pins")
    args = parser.parse_args()
    if not pathlib.Path(args.odb).is_file():
        fail(f"no database {args.odb}")
    say(args.odb)

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    tech = database.getTech()

    lanes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and inst.getMaster().getName().startswith("trig_lane"):
            box = inst.getBBox()
            lanes.append((inst.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    if len(lanes) != LANE_COUNT:
        fail(f"found {len(lanes)} lanes, not {LANE_COUNT}")

    # Each lane's edges that its signal pins touch
    pin_edges = set()
    for name, (xl, yl, xh, yh) in lanes:
        inst = block.findInst(name)
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = iterm.getBBox()
            for side, hit in (("south", box.yMin() <= yl), ("north", box.yMax() >= yh), ("west", box.xMin() <= xl),
                              ("east", box.xMax() >= xh)):
                if hit:
                    pin_edges.add((name, side))

    grid = block.getGCellGrid()
    if grid is None:
        fail("the database has no global-routing grid")
    xs = list(grid.getGridX())
    ys = list(grid.getGridY())
    if len(xs) < 2 or len(ys) < 2:
        fail("the global-routing grid is empty")
    cell = max(xs[1] - xs[0], ys[1] - ys[0])
    say(f"routing cells {(xs[1] - xs[0]) / dbu:.3f} by {(ys[1] - ys[0]) / dbu:.3f} um, {len(lanes)} lanes")

    # A strip one unit wide meets the cells that an edge crosses or bounds; one a cell wide meets the next cells too
    strips = [(name, side, strip) for name, box in lanes for side, strip in edge_strips(box, 1)]
    outer = [(name, side, strip) for name, box in lanes for side, strip in edge_strips(box, cell)]
    routing = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
    names = {level: name for name, level in routing.items()}
    unknown = [layer for layer in args.pin_edge_layers if layer not in routing]
    if unknown:
        fail(f"no routing layer {' '.join(unknown)}")

    nets_with_guides = 0
    guides = 0
    found = []
    near = set()
    pin_edge_open = set()
    access = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        by_level = collections.defaultdict(list)
        for guide in net.getGuides():
            level = routing.get(guide.getLayer().getName())
            if level is None:
                continue
            box = guide.getBox()
            by_level[level].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if not by_level:
            continue
        # The net's pins on the lanes: lane name, layer level and box
        lane_pins = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not inst.getMaster().isBlock():
                continue
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    level = routing.get(geometry.getTechLayer().getName())
                    if level is not None:
                        box = iterm.getBBox()
                        lane_pins.append((inst.getName(), level, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        nets_with_guides += 1
        guides += sum(len(boxes) for boxes in by_level.values())
        seen = set()
        for level, boxes in by_level.items():
            for upper in by_level.get(level + 1, []):
                for lower in boxes:
                    if not overlaps(upper, lower):
                        continue
                    change = (max(upper[0], lower[0]), max(upper[1], lower[1]),
                              min(upper[2], lower[2]), min(upper[3], lower[3]))
                    if any(overlaps(change, strip) for _, _, strip in strips):
                        for name, side, strip in strips:
                            key = (level, name, side, change)
                            if not overlaps(change, strip) or key in seen:
                                continue
                            seen.add(key)
                            if any(lane == name and level + 1 <= pin_level and overlaps(change, box)
                                   for lane, pin_level, box in lane_pins):
                                access += 1
                            elif (name, side) in pin_edges and not any(
                                    names[layer_level] in args.pin_edge_layers and any(
                                        overlaps(change, box) and larger(box, change)
                                        for box in by_level.get(layer_level, []))
                                    for layer_level in (level, level + 1)):
                                pin_edge_open.add((net.getName(), level, change))
                            else:
                                found.append((net.getName(), level, name, side, change))
                    elif any(overlaps(change, strip) for _, _, strip in outer):
                        near.add((net.getName(), level, change))
    if not guides:
        fail("the database holds no guides")
    say(f"{guides} guides on {nets_with_guides} nets")

    by_kind = collections.Counter((f"{names[level]}-{names[level + 1]}", side) for _, level, _, side, _ in found)
    for (pair, side), count in sorted(by_kind.items()):
        say(f"{count:6d} changes {pair} at a {side} edge")
    lines = [f"{net} {names[level]}-{names[level + 1]} {lane} {side} "
             f"{change[0] / dbu:.3f} {change[1] / dbu:.3f} {change[2] / dbu:.3f} {change[3] / dbu:.3f}"
             for net, level, lane, side, change in found]
    if args.report:
        pathlib.Path(args.report).write_text("".join(line + "\n" for line in lines))
    for line in lines[:10]:
        say(f"  {line}")
    say(f"{access} layer changes of pin access at the lanes' pins (not judged)")
    say(f"{len(pin_edge_open)} layer changes at the pin edges between open layers or through a via on "
        f"{' '.join(args.pin_edge_layers)} (not judged)")
    say(f"{len(near)} layer changes in the next routing cells outwards, outside the lanes (not judged)")
    if found:
        fail(f"{len(found)} layer changes in the routing cells at a lane edge, "
             f"on {len({item[0] for item in found})} nets")
    say("PASS, no layer change in the routing cells at a lane edge")


if __name__ == "__main__":
    main()
