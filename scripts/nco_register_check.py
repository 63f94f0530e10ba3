#!/usr/bin/env python3
# NCO register check

import argparse
import collections
import pathlib
import re
import sys

FLOP_TYPE = re.compile(r"^(?:ASYNC_)?S?DFF?(?:ASR)?([HL])")
LATCH_TYPE = re.compile(r"^D([HL])L")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SCAN_PINS = {"SI", "SE"}
YOSYS_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]*_$")
CONSTANT = re.compile(r"^\d*'[bB]([01])$")

# Known synthesis effects on the NCO registers
# The carry word's bit 0 takes the tied-low carry-in of the second compression, so synthesis
# drops its flop. Bit 0 of the sum passes the first compression unchanged, so its flop takes
# the name of partial_sum[0].
CONSTANT_BITS = {"phase_carry[0]"}
RENAMED_BITS = {"partial_sum[0]": "phase_sum[0]"}


class CheckError(Exception):
    pass


def say(text):
    print(f"nco_register_check: {text}", flush=True)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_source(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    return strip_comments(path.read_text())


def bit_names(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def declarations(text):
    widths = {}
    directions = {}
    header = re.search(r"\bmodule\b.*?\)\s*;", text, re.S)
    for match in re.finditer(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:signed\s+)?"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)", header.group(0) if header else ""):
        directions[match.group(4)] = match.group(1)
        widths[match.group(4)] = (match.group(2), match.group(3), None)
    for statement in text.split(";"):
        match = re.match(r"\s*logic\s+(?:signed\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                         r"(\w+(?:\s*,\s*\w+)*)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*$", statement)
        if not match:
            continue
        depth = None
        if match.group(4) is not None:
            depth = abs(int(match.group(4)) - int(match.group(5))) + 1
        for name in re.split(r"\s*,\s*", match.group(3)):
            widths[name] = (match.group(1), match.group(2), depth)
    return widths, directions


def always_ff_blocks(text):
    blocks = []
    for match in re.finditer(r"\balways_ff\b", text):
        position = match.end()

        # Skip the event control
        open_paren = text.index("(", position)
        level = 0
        for index in range(open_paren, len(text)):
            level += {"(": 1, ")": -1}.get(text[index], 0)
            if level == 0:
                break
        body_start = index + 1

        # Take the block up to its matching end
        first = re.match(r"\s*begin\b", text[body_start:])
        if not first:
            blocks.append(text[body_start:text.index(";", body_start) + 1])
            continue
        level = 0
        for word in re.finditer(r"\b(begin|end)\b", text[body_start:]):
            level += 1 if word.group(1) == "begin" else -1
            if level == 0:
                blocks.append(text[body_start:body_start + word.end()])
                break
    return blocks


def assigned_registers(block):
    block = re.sub(r"\bfor\s*\([^)]*\)", " ", block)
    return set(re.findall(r"(?:^|[;)]|\bbegin\b|\belse\b|:)\s*(\w+)\s*(?:\[[^\]]*\]\s*)*<=", block))


def rtl_facts(nco_path, lane_path):
    nco_text = read_source(nco_path)
    widths, directions = declarations(nco_text)

    # Collect the NCO state registers
    registers = set()
    for block in always_ff_blocks(nco_text):
        registers |= assigned_registers(block)
    if not registers:
        raise CheckError(f"no always_ff register in {nco_path}")
    expected = []
    for name in sorted(registers):
        if name not in widths:
            raise CheckError(f"no declaration of {name} in {nco_path}")
        msb, lsb, depth = widths[name]
        if depth is not None:
            raise CheckError(f"{name} in {nco_path} is an array, which this check does not read")
        expected += bit_names(name, msb, lsb)

    # Find the one NCO instance of the lane
    lane_text = read_source(lane_path)
    instances = list(re.finditer(r"\btrig_nco\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\((.*?)\)\s*;", lane_text, re.S))
    if len(instances) != 1:
        raise CheckError(f"{lane_path} has {len(instances)} trig_nco instances, the design keeps one")
    instance = instances[0].group(1)
    connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", instances[0].group(2)))
    nco_outputs = {connections[port] for port, kind in directions.items()
                   if kind == "output" and port in connections}

    # Find the carried pipeline and the instances that read its last stage
    lane_widths, _ = declarations(lane_text)
    pipeline = set()
    for block in always_ff_blocks(lane_text):
        if any(re.search(rf"\b{name}\b", block) for name in nco_outputs):
            pipeline |= assigned_registers(block)
    pipeline_bits = {}
    for name in pipeline:
        msb, lsb, depth = lane_widths.get(name, (None, None, None))
        pipeline_bits[name] = len(bit_names(name, msb, lsb)) * (depth or 1)
    readers = set()
    for match in re.finditer(r"\.(\w+)\s*\(\s*(\w+)\s*\[\s*\d+\s*\]\s*\)", lane_text):
        if match.group(2) in pipeline:
            start = lane_text.rfind(";", 0, match.start())
            owner = re.search(r"\b(\w+)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", lane_text[start + 1:], re.S)
            if owner:
                readers.add((owner.group(2), match.group(1)))

    inputs = {port for port, kind in directions.items() if kind == "input"}
    return {"registers": registers, "expected": expected, "instance": instance, "inputs": inputs,
            "pipeline_bits": pipeline_bits, "readers": readers}


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].split()[0]
    return re.sub(r"\s+", "", expression)


def read_netlist(path, module):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"missing netlist {path}")
    text = strip_comments(path.read_text())

    cells = []
    aliases = {}
    current = None
    seen_module = False
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            current = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        header = re.match(r"module\s+(\\\S+|\w+)", statement)
        if header:
            current = header.group(1).lstrip("\\")
            seen_module = seen_module or current == module
            continue
        if current != module or re.match(r"(input|output|inout|wire|reg|supply[01]|tri)\b", statement):
            continue

        # Record nets joined by assign
        assign = re.match(r"assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+|[^=]+?)\s*$", statement + " ")
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue

        instance = re.match(r"(\\\S+|\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise CheckError(f"{path}: cannot read '{statement[:60]}'")
        pins = {pin: net_name(net) for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)", instance.group(3))}
        cells.append((instance.group(1).lstrip("\\"), instance.group(2).lstrip("\\"), pins))
    if not seen_module:
        raise CheckError(f"{path} has no module {module}")
    if not cells:
        raise CheckError(f"{path}: no instance in module {module}")
    return cells, aliases


def base_type(cell):
    return re.sub(r"(x\d+|xp\d+)?(_ASAP7_\w+)?$", "", cell, count=1)


def sequential_kind(cell):
    base = base_type(cell)
    flop = FLOP_TYPE.match(base)
    if flop:
        return ("flop", flop.group(1))
    latch = LATCH_TYPE.match(base)
    if latch:
        return ("latch", latch.group(1))
    return None


class Netlist:
    def __init__(self, cells, aliases):
        self.cells = cells
        self.aliases = aliases
        self.driver = {}
        self.flops = []
        for index, (cell, name, pins) in enumerate(cells):
            if sequential_kind(cell):
                self.flops.append(index)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[self.resolve(net)] = (index, pin)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def data_pins(self, index):
        pins = self.cells[index][2]
        return sorted((pin, self.resolve(net)) for pin, net in pins.items()
                      if pin not in OUTPUT_PINS and pin not in SCAN_PINS)

    def structural_classes(self):
        # Refine flop classes until no class splits; flops left together are interchangeable
        # Buffers and inverter pairs count as wires, so that resized or buffered copies still match.
        nodes = {}
        inverted = {}

        def intern(key):
            return nodes.setdefault(key, len(nodes))

        classes = {index: intern(("seq", sequential_kind(self.cells[index][0]))) for index in self.flops}
        count = len(set(classes.values()))
        rounds = 0
        while True:
            rounds += 1
            memo = {}

            def signature(net):
                if net in memo:
                    return memo[net]
                memo[net] = intern(("loop", net))
                constant = CONSTANT.match(net)
                if constant:
                    result = intern(("const", constant.group(1)))
                elif net not in self.driver:
                    result = intern(("source", net))
                else:
                    index, pin = self.driver[net]
                    cell, _, pins = self.cells[index]
                    base = base_type(cell)
                    inputs = [(name, self.resolve(value)) for name, value in sorted(pins.items())
                              if name not in OUTPUT_PINS]
                    if index in classes:
                        result = intern(("q", classes[index], pin))
                    elif base.startswith(("BUF", "HB")) and len(inputs) == 1:
                        result = signature(inputs[0][1])
                    elif base.startswith("INV") and len(inputs) == 1:
                        child = signature(inputs[0][1])
                        result = inverted.get(child)
                        if result is None:
                            result = intern(("inv", child))
                            inverted[result] = child
                    else:
                        result = intern((base, pin, tuple((name, signature(value)) for name, value in inputs)))
                memo[net] = result
                return result

            refined = {index: intern((classes[index], tuple((pin, signature(net))
                                                            for pin, net in self.data_pins(index))))
                       for index in self.flops}
            refined_count = len(set(refined.values()))
            classes = refined
            if refined_count == count:
                return classes, rounds
            count = refined_count


def split_name(name):
    rest = YOSYS_SUFFIX.sub("", name)
    match = re.search(r"(?:^|\.)([A-Za-z_]\w*)((?:\[\d+\])*)([^.\[\]]*)$", rest)
    if not match:
        return rest, "", "", ""
    prefix = rest[:match.start(1)].rstrip(".")
    return prefix, match.group(1), match.group(2), match.group(3)


def check(netlist, facts):
    findings = []
    instance = facts["instance"]
    registers = facts["registers"]
    renamed = {f"{instance}.{alias}": real for alias, real in RENAMED_BITS.items()}
    found = collections.defaultdict(list)
    input_named = []

    # Sort the flops by name
    for index in netlist.flops:
        name = netlist.cells[index][1]
        prefix, leaf, bits, suffix = split_name(name)
        resembles = next((register for register in registers if leaf.startswith(register)), None)
        local = f"{leaf}{bits}"
        if prefix == instance and not suffix and leaf in registers:
            found[local].append(index)
        elif prefix == instance and not suffix and f"{instance}.{local}" in renamed:
            found[renamed[f"{instance}.{local}"]].append(index)
        elif prefix == instance and not suffix and leaf in facts["inputs"]:
            input_named.append(index)
        elif prefix == instance and leaf in registers:
            findings.append(f"flop {name} is NCO register {local} with a copy suffix")
        elif prefix == instance:
            findings.append(f"flop {name} lies in the NCO but is none of its registers")
        elif resembles:
            findings.append(f"flop {name} carries the name of NCO register {resembles}")
    present = sum(1 for bit in facts["expected"] if found.get(bit))
    say(f"{present} of {len(facts['expected'])} RTL register bits of {instance} "
        f"({', '.join(sorted(registers))}) found as flops")
    if not present:
        raise CheckError(f"no NCO register of {instance} in the netlist")
    if input_named:
        leaves = sorted({split_name(netlist.cells[index][1])[1] for index in input_named})
        say(f"{len(input_named)} flops outside the NCO take the names of its inputs ({', '.join(leaves)})")

    # Check each bit is present once
    for bit in facts["expected"]:
        copies = found.get(bit, [])
        if not copies and bit in CONSTANT_BITS:
            say(f"{instance}.{bit} is constant and has no flop, as expected")
        elif not copies:
            findings.append(f"{instance}.{bit} has no flop, merged or removed")
        elif len(copies) > 1:
            names = ", ".join(netlist.cells[index][1] for index in copies)
            findings.append(f"{instance}.{bit} has {len(copies)} flops: {names}")
    for alias, real in RENAMED_BITS.items():
        if found.get(real) and any(netlist.cells[index][1].lstrip("\\").startswith(f"{instance}.{alias}")
                                   for index in found[real]):
            say(f"{instance}.{real} found under its alias {instance}.{alias}")
    owners = {index: bit for bit, copies in found.items() for index in copies}

    # Look for other flops on the same D net
    by_data = collections.defaultdict(list)
    for index in netlist.flops:
        data = netlist.cells[index][2].get("D")
        if data:
            by_data[netlist.resolve(data)].append(index)
    for index, bit in sorted(owners.items(), key=lambda item: item[1]):
        data = netlist.cells[index][2].get("D")
        if not data:
            findings.append(f"flop {netlist.cells[index][1]} of {instance}.{bit} has no D connection")
            continue
        for other in by_data[netlist.resolve(data)]:
            if other != index:
                findings.append(f"flop {netlist.cells[other][1]} shares D net {data} "
                                f"with {instance}.{bit}")
    say(f"D nets of {len(owners)} NCO flops compared with {len(netlist.flops)} flops")

    # Look for other flops with the same input logic
    classes, rounds = netlist.structural_classes()
    members = collections.defaultdict(list)
    for index, group in classes.items():
        members[group].append(index)
    for index, bit in sorted(owners.items(), key=lambda item: item[1]):
        for other in members[classes[index]]:
            if other != index:
                findings.append(f"flop {netlist.cells[other][1]} has the same input logic "
                                f"as {instance}.{bit}")
    say(f"input logic compared in {rounds} rounds, {len(set(classes.values()))} distinct flops "
        f"of {len(netlist.flops)}")
    return findings


def report_pipeline(netlist, facts):
    counts = collections.Counter()
    last_stage = collections.Counter()
    copies = set()
    for index in netlist.flops:
        prefix, leaf, bits, _ = split_name(netlist.cells[index][1])
        if leaf in facts["pipeline_bits"]:
            counts[leaf] += 1
        for reader, port in facts["readers"]:
            if leaf == port and (prefix == reader or prefix.endswith(f".{reader}")):
                last_stage[port] += 1
                copies.add(prefix)
    named = ", ".join(f"{counts[name]} of {bits} {name} bits"
                      for name, bits in sorted(facts["pipeline_bits"].items()))
    say(f"carried pipeline: {named} under their own names")
    if last_stage:
        held = ", ".join(f"{count} {port}" for port, count in sorted(last_stage.items()))
        say(f"carried pipeline: last stage held beside the detectors as {held} "
            f"in {len(copies)} {'copy' if len(copies) == 1 else 'copies'}")
    return sum(counts.values()) + sum(last_stage.values())


def main():
    parser = argparse.ArgumentParser(description="Check that the lane netlist keeps each NCO register once.")
    parser.add_argument("--build-root", default="build")
    parser.add_argument("--netlist", help="lane netlist, default the lane's synthesis netlist")
    parser.add_argument("--module", default="trig_lane")
    parser.add_argument("--nco-rtl", default="rtl/lane/trig_nco.sv")
    parser.add_argument("--lane-rtl", default="rtl/lane/trig_lane.sv")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    netlist_path = pathlib.Path(args.netlist or pathlib.Path(args.build_root) / "trig_lane" / "1_synth.v")
    try:
        facts = rtl_facts(args.nco_rtl, args.lane_rtl)
        say(f"RTL: one trig_nco instance {facts['instance']}, {len(facts['expected'])} register bits")
        say(f"reading {netlist_path}")
        cells, aliases = read_netlist(netlist_path, args.module)
        netlist = Netlist(cells, aliases)
        say(f"{len(cells)} instances, {len(netlist.flops)} flops in {args.module}")
        if not netlist.flops:
            raise CheckError(f"no flop in {netlist_path}")
        findings = check(netlist, facts)
        if not report_pipeline(netlist, facts):
            findings.append("no carried pipeline flop found")
    except CheckError as error:
        print(f"nco_register_check: FAIL, {error}")
        return 1

    for finding in findings:
        say(f"FAIL {finding}")
    if findings:
        plural = "" if len(findings) == 1 else "s"
        print(f"nco_register_check: FAIL, {netlist_path.name}: {len(findings)} finding{plural}")
        return 1
    print(f"nco_register_check: PASS, {netlist_path.name}: each NCO register bit appears once, "
          f"with no duplicate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
