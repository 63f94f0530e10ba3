#!/usr/bin/env python3
"""The detailed router's violations by region of the top, type and layer.

Run inside OpenROAD: openroad -python -exit scripts/route_violations.py --odb FILE --drc REPORT...

Each violation of the router's report (-output_drc, or a pass's report with -drc_report_iter_step) counts in the
region that holds its box's centre: within one micron of a lane's edge, over a lane, or one of the spine, the
channels between the lanes and the pin strips that scripts/route_demand.py names. Fails on a missing report, a
violation without a box or layer, or a database without its eight lanes.
"""
import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from route_demand import open_top, regions  # noqa: E402

EDGE_UM = 1.0
VIOLATION = re.compile(r"violation type: (?P<type>[^\n]+)\n\s*srcs:[^\n]*\n(?:\s*comment:[^\n]*\n)?"
                       r"\s*bbox = \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) - \((?P<x2>[-\d.]+), (?P<y2>[-\d.]+)\)"
                       r" on Layer (?P<layer>\S+)")


def fail(text):
    sys.exit(f"route_violations: FAIL, {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--drc", required=True, nargs="+")
    args = parser.parse_args()
    block, lane_boxes, die_box = open_top(args.odb, fail)
    dbu = block.getDbUnitsPerMicron()
    lanes = [tuple(value / dbu for value in box) for box in lane_boxes]
    die = tuple(value / dbu for value in die_box)
    named = regions(lanes, die)

    def region(x, y):
        for box in lanes:
            inside = box[0] - EDGE_UM <= x <= box[2] + EDGE_UM and box[1] - EDGE_UM <= y <= box[3] + EDGE_UM
            deep = box[0] + EDGE_UM < x < box[2] - EDGE_UM and box[1] + EDGE_UM < y < box[3] - EDGE_UM
            if inside:
                return "over a lane" if deep else "lane edge"
        for name, box in named.items():
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return name.split(" channel")[0] + " channels" if " channel " in name else name
        return "elsewhere"

    for report in args.drc:
        path = pathlib.Path(report)
        if not path.is_file():
            fail(f"no report {report}")
        text = path.read_text()
        found = list(VIOLATION.finditer(text))
        if text.count("violation type:") != len(found):
            fail(f"{report}: {text.count('violation type:')} violations, {len(found)} with a box and a layer")
        by_type = collections.Counter()
        by_layer = collections.Counter()
        for match in found:
            x = (float(match["x1"]) + float(match["x2"])) / 2
            y = (float(match["y1"]) + float(match["y2"])) / 2
            place = region(x, y)
            by_type[(place, match["type"].strip())] += 1
            by_layer[(place, match["layer"])] += 1
        print(f"route_violations: {report}: {len(found)} violations")
        places = sorted({place for place, _ in by_type}, key=lambda place: -sum(
            count for (where, _), count in by_type.items() if where == place))
        types = sorted({kind for _, kind in by_type})
        layers = sorted({layer for _, layer in by_layer}, key=lambda name: (name[0] != "M", name[1:]))
        print(f"{'region':<16}" + "".join(f"{kind[:12]:>13}" for kind in types))
        for place in places:
            print(f"{place:<16}" + "".join(f"{by_type[(place, kind)]:13d}" for kind in types))
        print(f"{'region':<16}" + "".join(f"{layer:>6}" for layer in layers))
        for place in places:
            print(f"{place:<16}" + "".join(f"{by_layer[(place, layer)]:6d}" for layer in layers))


if __name__ == "__main__":
    main()
