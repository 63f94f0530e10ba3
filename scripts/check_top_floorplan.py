#!/usr/bin/env python3
"""Floorplan check of the top: lane rows, plain channels and aspect ratio.

Run inside OpenROAD: openroad -python -exit scripts/check_top_floorplan.py --odb FILE

The requirements give the top as a rectangle of about 3.5:1 with two rows of four lanes, the north row flipped,
each lane a 2:1 rectangle, and plain channels between lanes at most 12 um wide. 'About' is taken as within 5%.
"""
import argparse
import pathlib
import re
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import Check  # noqa: E402

CHANNEL_MAX = 12.0
TOP_ASPECT = 3.5
LANE_ASPECT = 2.0
ABOUT = 0.05


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()
    if not pathlib.Path(args.odb).is_file():
        sys.exit(f"check_top_floorplan: FAIL, no database {args.odb}")
    print(f"check_top_floorplan: {args.odb}")

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    check = Check()

    # Lanes by channel number, from the last number in the instance name
    lanes = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != "trig_lane":
            continue
        match = re.search(r"(\d+)\D*$", inst.getName())
        if match is None or inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            check.report("lanes", False, f"{inst.getName()} has no channel number or is not fixed")
            continue
        lanes[int(match.group(1))] = inst
    check.report("lanes", sorted(lanes) == list(range(8)), f"lanes {sorted(lanes)}, planned 0 to 7")
    if sorted(lanes) != list(range(8)):
        print("check_top_floorplan: FAIL")
        sys.exit(1)

    # Rows: column c holds ch(2c) in the south row (R0) and ch(2c+1) in the north row (MX)
    boxes = {channel: inst.getBBox() for channel, inst in lanes.items()}
    south = [boxes[2 * column] for column in range(4)]
    north = [boxes[2 * column + 1] for column in range(4)]
    for channel, inst in sorted(lanes.items()):
        planned = "R0" if channel % 2 == 0 else "MX"
        check.report("rows", inst.getOrient() == planned, f"{inst.getName()} is {inst.getOrient()}, planned {planned}")
    check.report("rows", len({box.yMin() for box in south}) == 1 and len({box.yMin() for box in north}) == 1
                 and max(box.yMax() for box in south) < min(box.yMin() for box in north),
                 "both rows level, the south row below the north row")
    for column in range(4):
        check.report("rows", south[column].xMin() == north[column].xMin(),
                     f"column {column}: ch{2 * column} and ch{2 * column + 1} stand one above the other")
    for row_name, row in (("south", south), ("north", north)):
        check.report("rows", all(row[k].xMax() < row[k + 1].xMin() for k in range(3)),
                     f"{row_name} row in channel order, west to east")

    # Plain channels between neighbouring lanes of a row
    widths = []
    for row in (south, north):
        for k in range(3):
            widths.append((row[k + 1].xMin() - row[k].xMax()) / dbu)
    worst = max(widths)
    check.report("channels", worst <= CHANNEL_MAX + 1e-9,
                 f"widest plain channel {worst:.3f} um, narrowest {min(widths):.3f} um, limit {CHANNEL_MAX:g} um")

    # Aspect ratios of the die and of a lane
    aspect = die.dx() / die.dy()
    check.report("aspect", abs(aspect / TOP_ASPECT - 1) <= ABOUT,
                 f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, {aspect:.2f}:1 against about {TOP_ASPECT:g}:1")
    master = lanes[0].getMaster()
    lane_aspect = master.getWidth() / master.getHeight()
    check.report("aspect", abs(lane_aspect / LANE_ASPECT - 1) <= ABOUT,
                 f"lane {master.getWidth() / dbu:.3f} x {master.getHeight() / dbu:.3f} um, {lane_aspect:.2f}:1 "
                 f"against about {LANE_ASPECT:g}:1")

    print(f"check_top_floorplan: {'FAIL' if check.failures else 'PASS'}")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
