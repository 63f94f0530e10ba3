#!/usr/bin/env python3
"""Lane input pin slew at the top"""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

LANE_COUNT = 8
LEVELS = ("trig_top", "trig_top_eco")
WORST_SHOWN = 20
HEADER = ("level", "stage", "parasitics", "view", "lef", "time_unit_ps")


def say(text):
    print(f"lane_pin_slew: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def groups(text, start, end):
    """(kind, name, body start, body end) of each group directly inside text[start:end]."""
    found = []
    position = start
    opening = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    while True:
        match = opening.search(text, position, end)
        if not match:
            return found
        depth = 0
        for index in range(match.end() - 1, end):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            fail(f"a {match.group(1)} group has no closing brace")
        found.append((match.group(1), match.group(2), match.end(), index))
        position = index + 1


def own_text(text, start, end):
    """The body of a group without its inner groups."""
    pieces = []
    position = start
    for _, _, body_start, body_end in groups(text, start, end):
        opening = text.rfind("\n", position, body_start)
        pieces.append(text[position:max(opening, position)])
        position = body_end + 1
    pieces.append(text[position:end])
    return "".join(pieces)


def attribute(body, name, where):
    """A simple attribute's value in a group's own text, or None; a line that names it and doesn't parse fails."""
    lines = [line for line in body.splitlines() if re.match(rf"\s*{name}\b", line)]
    if not lines:
        return None
    if len(lines) > 1:
        fail(f"{where} gives {name} {len(lines)} times")
    match = re.fullmatch(rf'\s*{name}\s*:\s*"?([^";]+?)"?\s*;\s*', lines[0])
    if not match:
        fail(f"unparsed line in {where}: {lines[0].strip()}")
    return match.group(1)


def view_inputs(path):
    """Each input pin of the view's trig_lane cell, with its max_transition in ps (None where it has none)."""
    if not path.is_file():
        fail(f"no lane view {path}")
    text = path.read_text()
    library = groups(text, 0, len(text))
    if len(library) != 1 or library[0][0] != "library":
        fail(f"{path} is not one Liberty library")
    _, _, start, end = library[0]
    unit = attribute(own_text(text, start, end), "time_unit", f"{path}")
    if unit != "1ps":
        fail(f"{path} has time unit {unit}, not 1ps")
    cells = [group for group in groups(text, start, end) if group[0] == "cell" and group[1] == "trig_lane"]
    if len(cells) != 1:
        fail(f"{path} has {len(cells)} trig_lane cells")
    _, _, start, end = cells[0]
    inputs = {}
    clocks = set()

    # Take pins at the cell's level and inside buses, which give their pins a direction
    def visit(start, end, direction):
        for kind, name, body_start, body_end in groups(text, start, end):
            if kind not in ("pin", "bus", "bundle"):
                continue
            where = f"{kind} {name} of {path.name}"
            body = own_text(text, body_start, body_end)
            own = attribute(body, "direction", where) or direction
            if kind != "pin":
                visit(body_start, body_end, own)
                continue
            if own is None:
                fail(f"{where} has no direction")
            if own != "input":
                continue
            limit = attribute(body, "max_transition", where)
            try:
                inputs[name] = None if limit is None else float(limit)
            except ValueError:
                fail(f"unparsed max_transition in {where}: {limit}")
            if attribute(body, "clock", where) == "true":
                clocks.add(name)

    visit(start, end, None)
    return inputs, clocks


def lef_inputs(path):
    """The signal input pins of the abstract's trig_lane macro."""
    if not path.is_file():
        fail(f"no lane abstract {path}")
    text = path.read_text()
    macro = re.search(r"^MACRO trig_lane\n(.*?)^END trig_lane\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path} has no trig_lane macro")
    inputs = set()
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", macro.group(1), re.M | re.S):
        direction = re.search(r"^    DIRECTION (\w+) ;", pin.group(2), re.M)
        use = re.search(r"^    USE (\w+) ;", pin.group(2), re.M)
        if not direction:
            fail(f"pin {pin.group(1)} of {path} has no direction")
        if direction.group(1) == "INPUT" and (not use or use.group(1) in ("SIGNAL", "CLOCK")):
            inputs.add(pin.group(1))
    if not inputs:
        fail(f"{path} gives trig_lane no input")
    return inputs


def measure(args, stage, output, log):
    environment = dict(os.environ, LEVEL=args.level, BUILD=str(Path(args.build_root) / args.level),
                       THREADS=str(args.threads), KIT_LIB_DIR=str(Path(args.build_root) / "kit" / "lib"),
                       SLEW_STAGE=stage, SLEW_OUTPUT=str(output))
    environment.setdefault("LANE_ECO", str(Path(args.build_root) / "trig_lane_eco"))
    output.unlink(missing_ok=True)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/lane_pin_slew.tcl"],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode or not output.is_file():
        fail(f"the timing session stopped, see {log}")

    header = {}
    lanes = []
    pins = {}
    open_pins = []
    unannotated = []
    end = None
    for line in output.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] in HEADER:
            header[fields[0]] = fields[1]
        elif len(fields) == 2 and fields[0] == "lane":
            lanes.append(fields[1])
        elif len(fields) == 4 and fields[0] == "pin":
            try:
                pins[fields[1]] = max(float(fields[2]), float(fields[3]))
            except ValueError:
                fail(f"unparsed line in {output}: {line}")
        elif len(fields) == 2 and fields[0] == "open":
            open_pins.append(fields[1])
        elif len(fields) == 3 and fields[0] == "unannotated":
            unannotated.append((fields[1], fields[2]))
        elif len(fields) == 2 and fields[0] == "end" and fields[1].isdigit():
            end = int(fields[1])
        else:
            fail(f"unparsed line in {output}: {line}")
    if end is None or end != len(pins) + len(open_pins):
        fail(f"{output} is cut short")
    missing = [name for name in HEADER if name not in header]
    if missing:
        fail(f"{output} does not give its {', '.join(missing)}")
    if abs(float(header["time_unit_ps"]) - 1.0) > 1e-6:
        fail(f"the timing session's time unit is {header['time_unit_ps']} ps, not 1 ps")
    return header, lanes, pins, open_pins, unannotated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--build-root", default="build")
    parser.add_argument("--stage", default="9_eco", help="database; from 8_final on, its SPEF is read")
    parser.add_argument("--view", type=Path, help="the lane's SS view to take the limits from; default: the session's")
    parser.add_argument("--report", type=Path, help="default: the level's reports folder")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Check the inputs before the session starts
    build = Path(args.build_root) / args.level
    stage = args.stage
    if not re.fullmatch(r"[1-9]_\w+", stage):
        fail(f"stage {stage} is not a database's name")
    odb = build / f"{stage}.odb"
    if not odb.is_file():
        fail(f"no database {odb}")
    if stage[0] in "89" and not (build / f"{stage}.spef").is_file():
        fail(f"no extraction {build / stage}.spef beside the database")
    report = args.report or build / "reports" / f"lane_pin_slew_{stage}.rpt"
    report.parent.mkdir(parents=True, exist_ok=True)
    work = report.with_suffix("")

    # Measure every lane input pin at SS
    say(f"timing {odb} at SS")
    header, lanes, pins, open_pins, unannotated = measure(args, stage, work.with_suffix(".txt"),
                                                          work.with_suffix(".log"))
    say(f"{len(pins) + len(open_pins)} input pins on {len(lanes)} lanes, parasitics from {header['parasitics']}")

    # Take the lane's inputs from its abstract and their limits from its view
    lef = Path(header["lef"])
    view = args.view or Path(header["view"])
    inputs = lef_inputs(lef)
    limits, clocks = view_inputs(view)
    data = inputs - clocks
    say(f"abstract {lef}: {len(inputs)} inputs, {len(inputs & clocks)} of them clocks")
    say(f"view {view}: {sum(limit is not None for limit in limits.values())} inputs with a max_transition")

    failures = []
    if len(lanes) != LANE_COUNT:
        failures.append(f"{len(lanes)} lanes found, {LANE_COUNT} expected")
    missing = sorted(inputs - set(limits))
    if missing:
        failures.append(f"{len(missing)} inputs of the abstract are no input of the view, first {missing[0]}")
    unlimited = sorted(name for name in data if limits.get(name) is None)
    if unlimited:
        failures.append(f"the view gives no max_transition on {len(unlimited)} data inputs, first {unlimited[0]}")
    for name in open_pins:
        failures.append(f"{name} is not connected")
    for name, driver in unannotated:
        failures.append(f"{name}'s net, driven by {driver}, is not wholly in the extraction")

    # Compare each data pin with its own limit, and list the clock pins
    rows = []
    clock_rows = []
    strangers = []
    measured = sum(name.split("/", 1)[-1] in data for name in open_pins)
    for name, slew in pins.items():
        port = name.split("/", 1)[-1]
        if port not in inputs:
            strangers.append(name)
        elif port in clocks:
            clock_rows.append((name, slew))
        elif port in data:
            measured += 1
            if limits.get(port) is not None:
                rows.append((slew - limits[port], name, slew, limits[port]))
    if strangers:
        failures.append(f"{len(strangers)} pins measured are no input of the abstract, first {strangers[0]}")
    if measured != LANE_COUNT * len(data):
        failures.append(f"{measured} lane data input pins measured, {LANE_COUNT} x {len(data)} = "
                        f"{LANE_COUNT * len(data)} expected")
    rows.sort(reverse=True)
    over = [row for row in rows if row[0] > 0]
    if over:
        failures.append(f"{len(over)} lane input pins over their limit, worst {over[0][1]} at {over[0][2]:.1f} ps "
                        f"against {over[0][3]:.1f} ps")

    # Write the report
    summary = [
        f"pins measured          {measured} ({LANE_COUNT} lanes x {len(data)} data inputs)",
        f"pins over their limit  {len(over)}",
    ]
    if rows:
        summary.append(f"worst pin              {rows[0][1]} at {rows[0][2]:.1f} ps, limit {rows[0][3]:.1f} ps")
    table = [f"{'pin':<36} {'slew ps':>8} {'limit ps':>9} {'slack ps':>9}"]
    table += [f"{name:<36} {slew:8.1f} {limit:9.1f} {-margin:9.1f}" for margin, name, slew, limit in rows]
    clock_table = [f"{name:<36} {slew:8.1f}" for name, slew in sorted(clock_rows)]
    lines = [f"Lane input pin slew of {args.level} at SS", "", f"database    {odb}",
             f"parasitics  {header['parasitics']}", f"view        {view}", f"abstract    {lef}", ""] + summary
    lines += ["", "Data inputs, worst first", ""] + table[:1 + max(WORST_SHOWN, len(over))]
    lines += ["", "Clock inputs, which the view gives no limit", ""] + clock_table
    lines += [""] + [f"FAIL {failure}" for failure in failures] + ["FAIL" if failures else "PASS"]
    report.write_text("\n".join(lines) + "\n")

    for line in summary + [""] + table[:11]:
        print(line)
    say(f"report {report}")
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say("FAIL")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
