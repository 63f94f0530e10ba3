#!/usr/bin/env python3
"""Cone copy for a functional ECO."""
import argparse
import collections
import fnmatch
import pathlib
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def say(text):
    print(f"eco_cones: {text}", flush=True)


def fail(text):
    print(f"eco_cones: FAIL, {text}", flush=True)
    sys.exit(1)


# Liberty: pin directions, output functions and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = cells.setdefault(found[1], {"outputs": set(), "inputs": set(), "state": False,
                                                   "buses": set(), "functions": {}})
                pin = None
                continue
            if cell is None:
                continue
            found = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                pin = found[2]
                if found[1] == "bus":
                    cell["buses"].add(pin)
                continue
            found = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if found and pin:
                cell["outputs" if found[1] == "output" else "inputs"].add(pin)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and pin:
                cell["functions"][pin] = found[1]
                continue
            if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                cell["state"] = True
    for name, cell in cells.items():
        if cell["buses"] or any(pin not in cell["functions"] for pin in cell["outputs"]):
            cell["state"] = True
        if not cell["state"]:
            cell["code"] = {pin: compile(re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text.replace("!", "~")
                                                .replace("*", "&").replace("+", "|")), name, "eval")
                            for pin, text in cell["functions"].items()}
    return cells


def plain(name):
    """A name as the netlists and the database both give it, without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    """A plain name as OpenROAD stores it."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def bus_base(pin):
    return pin.split("[")[0]


class Netlist:
    def __init__(self):
        self.instances = {}  # name: (cell, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.raw = {}

    def finish(self, library):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            info = library.get(cell)
            if info is None:
                fail(f"no Liberty for cell {cell} of {name}")
            for pin, net in pins.items():
                if bus_base(pin) in info["outputs"]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


# Yosys netlist: one module of single-bit connections, buses only at macros
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def net_name(token):
    token = token.strip()
    found = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?", token)
    if not found:
        return token
    return plain(found[1]) + (found[2] or "")


def read_verilog(path, library):
    netlist = Netlist()
    text = re.sub(r"/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    if re.search(r"^\s*assign\s", body, re.M):
        fail(f"{path} has assign statements, which the cone copy does not follow")
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = plain(name)
            bits = [name]
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            (netlist.inputs if kind == "input" else netlist.outputs).update(bits)
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in statement.findall(body):
        if cell in ("wire", "input", "output", "reg"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [net_name(bit) for bit in re.findall(IDENTIFIER, value[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net_name(value)
        netlist.instances[plain(name)] = (cell, pins)
    netlist.finish(library)
    return netlist


# Database dump: cells with their places and pins, ports and nets
def read_dump(path, library):
    netlist = Netlist()
    netlist.places = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "inst":
            name = plain(fields[1])
            netlist.raw[name] = fields[1]
            if fields[2] not in library:
                continue
            pins = {fields[index]: plain(fields[index + 1]) for index in range(4, len(fields), 2)}
            netlist.instances[name] = (fields[2], pins)
            netlist.places[name] = fields[3]
        elif fields[0] == "port":
            (netlist.inputs if fields[2] == "INPUT" else netlist.outputs).add(plain(fields[1]))
            netlist.raw[f"port:{plain(fields[1])}"] = plain(fields[3])
        elif fields[0] == "net":
            netlist.raw[f"net:{plain(fields[1])}"] = fields[1]
    netlist.finish(library)
    return netlist


class Values:
    """Random words on registers, macros and ports, and what every gate makes of them."""

    def __init__(self, seed):
        self.seed = seed
        self.leaves = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.Random(f"{self.seed} {key}").getrandbits(PATTERNS)
        return self.leaves[key]

    def of(self, netlist, library, port_nets=None):
        values = {}
        for port in netlist.inputs:
            values[(port_nets or {}).get(port, port)] = self.leaf(("port", port))
        for start in netlist.drivers:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                name, pin = netlist.drivers[net]
                cell, pins = netlist.instances[name]
                info = library[cell]
                if info["state"]:
                    values[net] = self.leaf(("state", name, pin))
                    stack.pop()
                    continue
                inputs = {other: value for other, value in pins.items() if other in info["inputs"]}
                waiting = [value for value in inputs.values() if value not in values and value in netlist.drivers]
                if waiting:
                    if len(stack) > 200000:
                        fail(f"combinational loop through {net}")
                    stack.extend(waiting)
                    continue
                known = {other: values.get(value, 0) for other, value in inputs.items()}
                for other, value in pins.items():
                    if other in info["code"]:
                        values[value] = eval(info["code"][other], {}, {"v": known}) & MASK
                stack.pop()
        return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--closed", required=True, help="dump of the closed database")
    parser.add_argument("--synth", required=True, help="synthesis netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", help="Tcl patch to write")
    parser.add_argument("--report")
    parser.add_argument("--ends", help="register pins that the patch drives, one a line")
    parser.add_argument("--check", action="store_true", help="only check that the database matches the netlist")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that the flow rewires after synthesis, such as scan outputs")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    closed = read_dump(args.closed, library)
    new = read_verilog(args.synth, library)
    say(f"closed database {len(closed.instances)} cells, new synthesis {len(new.instances)}, Liberty {len(library)} cells")
    if closed.inputs != new.inputs or closed.outputs != new.outputs:
        fail("the new synthesis netlist has other ports than the closed database")
    port_nets = {port: closed.raw[f"port:{port}"] for port in closed.inputs}

    def state_cells(netlist):
        return {name for name, (cell, _) in netlist.instances.items() if library[cell]["state"]}

    def inputs_key(netlist, values, name, pins_of):
        cell, pins = netlist.instances[name]
        return tuple(sorted((pin, values.get(pins[pin])) for pin in pins_of))

    # Simulate both netlists on the same random words
    # Synthesis names a register after a net that it drives, so a register that
    # now drives a renamed port takes that name. Such a register is found by the
    # words at its inputs and keeps its closed name.
    renamed = {}
    while True:
        values = Values(1)
        closed_values = values.of(closed, library, port_nets)
        new_values = values.of(new, library)
        added = sorted(state_cells(new) - set(closed.instances))
        removed = sorted(name for name in state_cells(closed) - set(new.instances)
                         if not library[closed.instances[name][0]]["buses"] and "CLK" in closed.instances[name][1])
        new_keys = collections.defaultdict(list)
        for name in added:
            pins = sorted(pin for pin in new.instances[name][1] if bus_base(pin) in library[new.instances[name][0]]["inputs"])
            new_keys[inputs_key(new, new_values, name, pins)].append(name)
        closed_keys = collections.defaultdict(list)
        wanted = {tuple(pin for pin, _ in key) for key in new_keys}
        for name in removed:
            for pins in wanted:
                if all(pin in closed.instances[name][1] for pin in pins):
                    closed_keys[inputs_key(closed, closed_values, name, pins)].append(name)
        pairs = {names[0]: closed_keys[key][0] for key, names in new_keys.items()
                 if len(names) == 1 and len(closed_keys.get(key, [])) == 1}
        if not pairs:
            break
        for name, closed_name in pairs.items():
            new.instances[closed_name] = new.instances.pop(name)
            renamed[closed_name] = name
        new.finish(library)

    # Find the changed register and macro pins
    changed = []
    for name in sorted(state_cells(new) & set(closed.instances)):
        cell, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if bus_base(pin) not in library[cell]["inputs"]:
                continue
            closed_net = closed.instances[name][1].get(pin)
            if closed_net is None:
                fail(f"{name} has no pin {pin} in the closed database")
            if new_values.get(net) != closed_values.get(closed_net):
                changed.append((name, pin, net))
    changed_outputs = [port for port in sorted(new.outputs)
                       if new_values.get(port) != closed_values.get(closed.raw[f"port:{port}"])
                       and not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted)]
    if changed_outputs:
        fail(f"output ports change, which the cone copy does not patch: {changed_outputs[:5]}")
    dropped = sorted(set(state_cells(closed)) & {name for name in closed.instances if "CLK" in closed.instances[name][1]}
                     - set(new.instances))
    say(f"{len(changed)} register pins change, {len(added)} registers are new, {len(renamed)} keep their closed names")

    # Check a patched database: nothing may differ from the netlist any more
    if args.check:
        if changed or added:
            shown = [f"{name}/{pin}" for name, pin, _ in changed[:3]] + added[:3]
            fail(f"{len(changed)} register pins and {len(added)} registers differ from {args.synth}, such as {', '.join(shown)}")
        say(f"PASS, every register and output of {args.synth} matches the database on {PATTERNS} random words")
        return
    if not (args.patch and args.report and args.ends):
        fail("--patch, --report and --ends are needed unless --check is given")

    # Closed nets by their words, the driver's own net first
    reusable = {}
    for net, value in closed_values.items():
        driver = closed.drivers.get(net)
        if driver is None:
            continue
        cell = closed.instances[driver[0]][0]
        buffered = cell.startswith(("BUF", "HB", "CKINV")) or "clkbuf" in driver[0]
        if value not in reusable or (reusable[value][1] and not buffered):
            reusable[value] = (net, buffered)

    # Name the new nets and cells
    taken = set(closed.raw)
    counter = collections.Counter()

    def fresh(kind, base):
        stem = args.prefix + ("net" if kind == "net" else "") + re.sub(r"\W+", "_", base).strip("_")
        name = stem
        while (f"net:{name}" if kind == "net" else name) in taken:
            counter[stem] += 1
            name = f"{stem}_{counter[stem]}"
        taken.add(f"net:{name}" if kind == "net" else name)
        return name

    created_nets = []
    new_registers = {}
    for name in added:
        cell, pins = new.instances[name]
        new_registers[name] = {pin: fresh("net", net) for pin, net in pins.items() if bus_base(pin) in library[cell]["outputs"]}
        created_nets += new_registers[name].values()

    # Realize a net of the new synthesis: a closed net with the same words, or a copy of its driver
    memo = {}
    gates = []
    reused = set()

    def realize(top):
        stack = [top]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            driver = new.drivers.get(net)
            words = new_values.get(net)
            if net in new.inputs:
                memo[net] = ("port", net)
            elif driver is None:
                fail(f"net {net} of the new synthesis has no driver")
            elif driver[0] in new_registers:
                memo[net] = ("net", new_registers[driver[0]][driver[1]])
            elif library[new.instances[driver[0]][0]]["state"]:
                memo[net] = ("pin", closed.raw[driver[0]], driver[1])
            elif words in reusable:
                closed_net = reusable[words][0]
                memo[net] = ("net", closed.raw.get(f"net:{closed_net}", escaped(closed_net)))
                reused.add(closed_net)
            else:
                name, pin = driver
                cell, pins = new.instances[name]
                inputs = {other: value for other, value in pins.items() if bus_base(other) in library[cell]["inputs"]}
                waiting = [value for value in inputs.values() if value not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                connections = {other: memo[value] for other, value in inputs.items()}
                for other, value in pins.items():
                    if other not in inputs:
                        output = fresh("net", value)
                        created_nets.append(output)
                        connections[other] = ("net", output)
                        memo[value] = ("net", output)
                gates.append((cell, fresh("cell", name), connections))
            stack.pop()
        return memo[top]

    # Clock each new register from the closed leaf of its neighbours on the same clock
    def clock_of(name):
        cell, pins = new.instances[name]
        clock_pins = [pin for pin in pins if pin in ("CLK", "clk")]
        if len(clock_pins) != 1:
            fail(f"new register {name} has no single clock pin")
        clock = pins[clock_pins[0]]
        neighbours = collections.Counter()
        cone = [net for pin, net in pins.items() if bus_base(pin) in library[cell]["inputs"] and pin not in clock_pins]
        seen = set()
        while cone:
            net = cone.pop()
            driver = new.drivers.get(net)
            if net in seen or driver is None:
                continue
            seen.add(net)
            other_cell, other_pins = new.instances[driver[0]]
            if library[other_cell]["state"]:
                if driver[0] in closed.instances and other_pins.get("CLK") == clock:
                    neighbours[closed.instances[driver[0]][1]["CLK"]] += 1
                continue
            cone += [value for other, value in other_pins.items() if bus_base(other) in library[other_cell]["inputs"]]
        for pin, net in pins.items():
            if bus_base(pin) in library[cell]["outputs"]:
                for other, _ in new.loads.get(net, []):
                    if other in closed.instances and new.instances[other][1].get("CLK") == clock:
                        neighbours[closed.instances[other][1]["CLK"]] += 1
        if not neighbours:
            fail(f"no closed register on the clock of new register {name}")
        leaf = neighbours.most_common(1)[0][0]
        return clock_pins[0], ("net", closed.raw.get(f"net:{leaf}", escaped(leaf)))

    registers = []
    for name in added:
        cell, pins = new.instances[name]
        clock_pin, leaf = clock_of(name)
        connections = {clock_pin: leaf}
        for pin, net in pins.items():
            if pin == clock_pin:
                continue
            if bus_base(pin) in library[cell]["outputs"]:
                connections[pin] = ("net", new_registers[name][pin])
            else:
                connections[pin] = realize(net)
        registers.append((cell, escaped(name), connections))
    rewired = [(closed.raw[name], pin, realize(net)) for name, pin, net in changed]

    # Sweep the closed gates whose outputs drive nothing once the changed pins are rewired
    loads = collections.Counter()
    for net, users in closed.loads.items():
        loads[net] += len(users)
    ports = set(closed.raw[f"port:{port}"] for port in closed.outputs)
    for name, pin, _ in changed:
        loads[closed.instances[name][1][pin]] -= 1
    for _, _, connections in gates + registers:
        for value in connections.values():
            if value[0] == "net" and value[1] not in created_nets:
                loads[plain(value[1])] += 1
            elif value[0] == "pin":
                loads[closed.instances[plain(value[1])][1].get(value[2], "")] += 1
    dead = []
    queue = [closed.instances[name][1][pin] for name, pin, _ in changed]
    while queue:
        net = queue.pop()
        driver = closed.drivers.get(net)
        if loads[net] > 0 or net in ports or driver is None:
            continue
        cell, pins = closed.instances[driver[0]]
        if library[cell]["state"] or driver[0] in dead:
            continue
        if any(loads[value] > 0 or value in ports for other, value in pins.items() if bus_base(other) in library[cell]["outputs"]):
            continue
        dead.append(driver[0])
        for other, value in pins.items():
            if bus_base(other) in library[cell]["inputs"]:
                loads[value] -= 1
                queue.append(value)

    # Write the patch
    def reference(value):
        if value[0] == "pin":
            return f"{{pin {{{value[1]}}} {value[2]}}}"
        return f"{{{value[0]} {{{value[1]}}}}}"

    def cell_line(cell, name, connections):
        return f"eco_cell {cell} {{{name}}} {{{' '.join(f'{pin} {reference(value)}' for pin, value in sorted(connections.items()))}}}"

    lines = [f"# Cone copy of {args.synth} into the closed database, by scripts/eco_cones.py", "", "# New nets"]
    lines += [f"eco_net {{{name}}}" for name in created_nets]
    lines += ["", "# New registers"]
    lines += [cell_line(*register) for register in registers]
    lines += ["", "# Copied gates"]
    lines += [cell_line(*gate) for gate in gates]
    lines += ["", "# Changed register pins"]
    lines += [f"eco_connect {{{name}}} {pin} {reference(value)}" for name, pin, value in rewired]
    lines += ["", "# Dead gates of the closed cones"]
    lines += [f"eco_remove {{{closed.raw[name]}}}" for name in dead]
    pathlib.Path(args.patch).write_text("\n".join(lines) + "\n")
    ends = [f"{name}/{pin}" for name, pin, _ in rewired]
    ends += [f"{name}/{pin}" for cell, name, connections in registers for pin in connections
             if bus_base(pin) in library[cell]["inputs"] and pin not in ("CLK", "clk")]
    pathlib.Path(args.ends).write_text("\n".join(ends) + "\n")

    report = [
        f"changed register pins {len(changed)}",
        f"new registers {len(registers)}",
        f"registers renamed by the new synthesis, kept under their closed names {len(renamed)}",
        f"closed registers that the new synthesis drops, left in place {len(dropped)}",
        f"copied gates {len(gates)}",
        f"closed nets reused at the cone boundary {len(reused)}",
        f"dead closed gates {len(dead)}",
        f"random words per net {PATTERNS}",
        "",
        "changed register pins:",
    ]
    report += [f"  {name}/{pin}" for name, pin, _ in changed]
    report.append("new registers:")
    report += [f"  {name} ({cell})" for cell, name, _ in registers]
    report.append("renamed registers:")
    report += [f"  {name} (new synthesis {other})" for name, other in sorted(renamed.items())]
    report.append("dropped registers:")
    report += [f"  {name}" for name in dropped]
    report.append("copied gates by cell:")
    report += [f"  {cell} {count}" for cell, count in sorted(collections.Counter(gate[0] for gate in gates).items())]
    report.append("removed gates by cell:")
    report += [f"  {cell} {count}" for cell, count in sorted(collections.Counter(closed.instances[name][0] for name in dead).items())]
    pathlib.Path(args.report).write_text("\n".join(report) + "\n")
    say(f"{len(changed)} register pins rewired, {len(registers)} new registers, {len(gates)} gates copied, "
        f"{len(reused)} closed nets reused, {len(dead)} dead gates; patch {args.patch}")


if __name__ == "__main__":
    main()
