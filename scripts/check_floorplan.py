#!/usr/bin/env python3
"""Floorplan check of a placed partition.

Run inside OpenROAD: openroad -python -exit scripts/check_floorplan.py --level LEVEL --odb FILE
"""
import argparse
import pathlib
import re
import subprocess
import sys
import tomllib

import odb


def read_settings(path):
    """Evaluate the flow settings in Tcl and return every variable."""
    script = f"source {{{path}}}\nforeach name [info vars] {{ if {{![array exists $name]}} {{ puts \"$name\\t[set $name]\" }} }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode:
        raise RuntimeError(f"settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, group, passed, text):
        print(f"{'ok  ' if passed else 'FAIL'} {group}: {text}")
        if not passed:
            self.failures += 1


def microns(value, dbu):
    return value / dbu


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def bus_key(name):
    match = re.fullmatch(r"(.*?)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def scan_fanout(net, end):
    """Scan inputs and the scan output that a net reaches, through buffers."""
    scan_loads = []
    reaches = False
    pending = [net]
    while pending:
        current = pending.pop()
        reaches |= any(bterm.getName() == end for bterm in current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            name = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                scan_loads.append(iterm)
            elif name.startswith("BUF"):
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
    return scan_loads, reaches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings")
    args = parser.parse_args()

    settings = read_settings(args.settings or f"flow/{args.level}/config.tcl")
    limits = tomllib.loads(pathlib.Path(f"signoff/{args.level}.limits.toml").read_text())
    top_layer = limits["routing"]["top_layer"]
    if not pathlib.Path(args.odb).is_file():
        raise RuntimeError(f"no database {args.odb}")
    print(f"check_floorplan: {args.odb}")

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    check = Check()

    # Utilization: cells, taps and SRAMs over the core
    core_area = core.dx() * core.dy()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilization = 100.0 * used / core_area
    target = 100.0 * float(settings["core_utilization"])
    check.report("utilization", abs(utilization - target) <= 2.0,
                 f"{utilization:.1f}% against {target:.0f}% +/- 2")

    # SRAM places, orientations and keep-outs
    history = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"),
                     key=lambda inst: inst.getName())
    logs = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
    check.report("macros", len(history) == 2 and len(logs) == 1,
                 f"{len(history)} history SRAMs and {len(logs)} NCO log")
    planned = list(zip(history, ["MY", "R0"])) + [(inst, "MY") for inst in logs]
    for inst, orient in planned:
        check.report("orientation", inst.getOrient() == orient,
                     f"{inst.getName()} is {inst.getOrient()}, planned {orient}")
    if len(history) == 2 and len(logs) == 1:
        sram_a, sram_b = (inst.getBBox() for inst in history)
        sram_log = logs[0].getBBox()
        track = database.getTech().findLayer("M4").getPitch()
        site = block.getRows()[0].getSite().getWidth()
        on_south = all(0 <= box.yMin() - core.yMin() < track for box in (sram_a, sram_b, sram_log))
        check.report("macros", on_south and sram_a.yMin() == sram_b.yMin() == sram_log.yMin(),
                     "history pair and NCO log on the south edge")
        check.report("macros", sram_a.xMin() == core.xMin(), "history A against the west edge")
        channel = microns(sram_b.xMin() - sram_a.xMax(), dbu)
        check.report("macros", 0 <= channel - float(settings["sram_channel"]) < microns(site, dbu),
                     f"history B {channel:.3f} um east of A")
        check.report("macros", sram_log.xMin() > sram_b.xMax(), "NCO log east of the pair")

    halo = round(float(settings["macro_halo"]) * dbu)
    rows = [row.getBBox() for row in block.getRows()]
    for inst in history + logs:
        box = inst.getBBox()
        keep_out = inst.getHalo()
        has_halo = keep_out is not None and min(keep_out.xMin(), keep_out.yMin(), keep_out.xMax(), keep_out.yMax()) >= halo
        inside = [row for row in rows if row.xMin() < box.xMax() + halo and row.xMax() > box.xMin() - halo
                  and row.yMin() < box.yMax() + halo and row.yMax() > box.yMin() - halo]
        check.report("keep-out", has_halo and not inside,
                     f"{inst.getName()}: halo {'set' if has_halo else 'missing'}, {len(inside)} rows inside it")

    # Pins: every one on the north edge on the pin layer, in its group, in bus order
    pin_layer = settings["pin_layer"]
    width = die.xMax() - die.xMin()
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            check.report("pins", False, f"{bterm.getName()} is not placed")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if box.yMax() != die.yMax() or layer != pin_layer:
            check.report("pins", False, f"{bterm.getName()} on {layer} at y {microns(box.yMax(), dbu):.3f}, "
                                        f"not on the north edge on {pin_layer}")
        places[bterm.getName()] = (box.xMin() + box.xMax()) // 2
    groups = {"readout": [], "middle": [], "samples": []}
    for name, x in places.items():
        group = "readout" if name.startswith("rdo_") else "samples" if name.startswith("smp_") else "middle"
        groups[group].append(x)
    if all(groups.values()):
        check.report("pins", max(groups["readout"]) < min(groups["middle"]) and max(groups["middle"]) < min(groups["samples"]),
                     "readout west, configuration and control in the middle, samples east")
        if len(history) == 2:
            west, east = history[0].getBBox().xMin(), history[1].getBBox().xMax()
            check.report("pins", west <= min(groups["readout"]) and max(groups["readout"]) <= east,
                         "readout pins over the history SRAMs")
    else:
        check.report("pins", False, "a pin group is empty")
    if "clk" in places:
        offset = microns(abs(places["clk"] - (die.xMin() + width // 2)), dbu)
        check.report("pins", offset < 0.3, f"clk {offset:.3f} um from the middle of the edge")
    buses = {}
    for name, x in places.items():
        base, index = bus_key(name)
        buses.setdefault(base, []).append((index, x))
    disordered = [base for base, bits in buses.items()
                  if [x for _, x in sorted(bits)] != sorted(x for _, x in bits)]
    check.report("pins", not disordered, f"buses in order{': ' + ' '.join(disordered) if disordered else ''}")

    # Scan chains: scan_in[k] through the flops to scan_out[k]
    chains = int(settings["scan_chains"])
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst for inst in block.getInsts() if re.match(r"DFFHQN", inst.getMaster().getName())]
    check.report("scan", not plain, f"{len(plain)} flops without scan")
    seen = set()
    complete = 0
    for chain in range(chains):
        start = block.findBTerm(f"{settings['scan_in']}[{chain}]")
        end = block.findBTerm(f"{settings['scan_out']}[{chain}]")
        if start is None or end is None or start.getNet() is None:
            check.report("scan", False, f"chain {chain} has no scan ports")
            continue
        net = start.getNet()
        length = 0
        reaches = False
        while net is not None:
            scan_loads, reaches = scan_fanout(net, end.getName())
            scan_loads = [iterm for iterm in scan_loads if iterm.getInst().getName() not in seen]
            if len(scan_loads) != 1:
                break
            flop = scan_loads[0].getInst()
            seen.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
        complete += reaches and length > 0
        check.report("scan", reaches and length > 0,
                     f"chain {chain}: {length} flops{'' if reaches else ', does not reach ' + end.getName()}")
    check.report("scan", complete == chains and len(seen) == len(flops),
                 f"{complete} complete chains of {chains}, {len(seen)} of {len(flops)} flops stitched")

    # Layers: settings, pins and wires within the top layer
    limit = layer_number(top_layer)
    routing = settings["max_routing_layer"]
    check.report("layers", layer_number(routing) <= limit, f"routing to {routing}, limit {top_layer}")
    high = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None and layer_number(box.getTechLayer().getName()) > limit:
                    high.add(bterm.getName())
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer_number(layer.getName()) > limit:
                    high.add(net.getName())
        wire = net.getWire()
        if wire is not None:
            for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
                if layer_number(shape.getTechLayer().getName()) > limit:
                    high.add(net.getName())
    check.report("layers", not high, f"nothing above {top_layer}{': ' + ' '.join(sorted(high)[:5]) if high else ''}")

    print(f"check_floorplan: {'FAIL' if check.failures else 'PASS'}, {check.failures} failures")
    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"check_floorplan: FAIL, {error}")
        status = 1
    sys.stdout.flush()
    sys.exit(status)
