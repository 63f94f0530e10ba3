#!/usr/bin/env python3
# Scan shift simulation

import argparse
import pathlib
import random
import re
import subprocess
import sys
import time

STAGES = ["9_eco", "8_final", "7_route", "5_cts", "4_place"]
KIT_GROUPS = ["AO_{vt}_TT_nldm_211120", "INVBUF_{vt}_TT_nldm_220122", "OA_{vt}_TT_nldm_211120",
              "SIMPLE_{vt}_TT_nldm_211120", "SEQ_{vt}_TT_nldm_220123"]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
LANE_MODULE = "trig_lane"


class CheckError(Exception):
    pass


def say(text):
    print(f"scan: {text}", flush=True)


def run(command, log, timeout):
    say("running " + " ".join(str(part) for part in command))
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} did not finish in {timeout} s")
    log.write_text(result.stdout)
    if result.returncode:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), log {log}:\n{tail}")
    return result.stdout


# Netlist reading

class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_expression(stream, netlist):
    token = next(stream)
    if token == "{":
        bits = []
        while True:
            part, token = read_expression(stream, netlist)
            bits.extend(part)
            if token == "}":
                return bits, next(stream)
    if token == ")":
        return [], token
    if re.match(r"\d+'", token):
        count = int(token.split("'")[0])
        return [f"const:{token}"] * count, next(stream)
    name = token
    token = next(stream)
    if token == "[":
        index = next(stream)
        token = next(stream)
        if token == ":":
            low = next(stream)
            next(stream)
            high, low = int(index), int(low)
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], next(stream)
        return [f"{name}[{index}]"], next(stream)
    return netlist.bits(name), token


def read_netlist(path):
    netlist = Netlist()
    stream = tokens(path.read_text())
    for token in stream:
        if token == "module":
            netlist.name = next(stream)
            while next(stream) != ";":
                pass
        elif token in ("input", "output", "inout", "wire"):
            width = None
            names = []
            for part in stream:
                if part == ";":
                    break
                if part == "[":
                    high = int(next(stream))
                    next(stream)
                    low = int(next(stream))
                    next(stream)
                    width = (high, low)
                elif part != ",":
                    names.append(part)
            for name in names:
                if width:
                    netlist.widths[name] = width
                if token != "wire":
                    netlist.ports[name] = token
        elif token == "assign":
            left, _ = read_expression(stream, netlist)
            right, _ = read_expression(stream, netlist)
            netlist.aliases.extend(zip(left, right))
        elif token == "endmodule":
            break
        else:
            cell = token
            name = next(stream)
            if next(stream) != "(":
                raise CheckError(f"netlist: cannot read the instance {name} of {cell}")
            pins = {}
            token = next(stream)
            while token != ")":
                if token == ".":
                    pin = next(stream)
                    next(stream)
                    bits, closing = read_expression(stream, netlist)
                    if closing != ")":
                        raise CheckError(f"netlist: cannot read pin {pin} of {name}")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                token = next(stream)
            if next(stream) != ";":
                raise CheckError(f"netlist: no semicolon after the instance {name}")
            netlist.instances[name] = (cell, pins)
    if netlist.name is None or not netlist.instances:
        raise CheckError(f"netlist: no module with instances in {path}")
    return netlist


class Connectivity:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.aliases:
            self.parent[self.root(left)] = self.root(right)
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                net = self.root(net)
                if pin.split("[")[0] in outputs.get(cell, ()):
                    if net in self.drivers:
                        raise CheckError(f"netlist: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def port_net(self, bit):
        return self.root(bit)


# Cell models

def module_outputs(text):
    outputs = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(#;](.*?)^\s*endmodule", text, re.S | re.M):
        names = set()
        for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
            body = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration.group(1))
            names.update(part.strip() for part in body.split(",") if part.strip())
        for declaration in re.finditer(r"\boutput\s+(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)", match.group(0)):
            names.add(declaration.group(1))
        outputs[match.group(1)] = names
    return outputs


def lane_stub(lef, work):
    text = lef.read_text()
    macro = re.search(rf"MACRO\s+{LANE_MODULE}\b(.*?)END\s+{LANE_MODULE}\b", text, re.S)
    if not macro:
        raise CheckError(f"no MACRO {LANE_MODULE} in {lef}")
    ports = {}
    for pin, direction in re.findall(r"PIN\s+(\S+)(?:(?!END).)*?DIRECTION\s+(\w+)", macro.group(1), re.S):
        base, _, index = pin.partition("[")
        entry = ports.setdefault(base, [direction.lower(), set()])
        if index:
            entry[1].add(int(index.rstrip("]")))
    lines = [f"module {LANE_MODULE} ("]
    lines.append(",\n".join(
        f"  {direction} {f'[{max(indices)}:0] ' if indices else ''}{name}"
        for name, (direction, indices) in sorted(ports.items())))
    lines.append(");\nendmodule\n")
    path = work / "scan_lane_stub.v"
    path.write_text("\n".join(lines))
    return path


def cell_models(args, netlist, work):
    kit = pathlib.Path(args.kit_lib_dir)
    libs = [kit / f"asap7sc7p5t_{group.format(vt=vt)}.lib" for vt in ("LVT", "RVT", "SLVT") for group in KIT_GROUPS]
    missing = [str(lib) for lib in libs if not lib.is_file()]
    if missing:
        raise CheckError(f"missing kit Liberty: {' '.join(missing[:3])}")
    cells = work / "scan_cells.v"
    script = work / "scan_cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libs)
                      + f"write_verilog -noattr {cells}\n")
    run(["yosys", "-q", "-s", str(script)], work / "scan_cells.log", 600)

    files = [cells, pathlib.Path(args.clock_gate_model)] + sorted(pathlib.Path(args.sram_models).glob("*.v"))
    outputs = {}
    for path in files:
        outputs.update(module_outputs(path.read_text()))
    used = {cell for cell, _ in netlist.instances.values()}
    if LANE_MODULE in used:
        stub = lane_stub(pathlib.Path(args.lane_lef), work)
        files.append(stub)
        outputs.update(module_outputs(stub.read_text()))

    # Physical cells without pins (taps, fill) get empty modules
    empty = sorted(cell for cell in used - outputs.keys()
                   if all(not pins for kind, pins in netlist.instances.values() if kind == cell))
    unknown = sorted(used - outputs.keys() - set(empty))
    if unknown:
        raise CheckError(f"no simulation model for {len(unknown)} cells: {' '.join(unknown[:8])}")
    if empty:
        path = work / "scan_empty_cells.v"
        path.write_text("".join(f"module {cell};\nendmodule\n" for cell in empty))
        files.append(path)
    return files, outputs


# Chain report and tracing

def read_chains(path):
    if not path.is_file():
        raise CheckError(f"missing chain report {path}")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = re.match(r"chain\s+\d+\s+(\S+)\s+->\s+(\S+)\s+(\d+)\s+flops$", line)
        if header:
            chains.append({"in": header.group(1), "out": header.group(2), "length": int(header.group(3)),
                           "flops": []})
        elif line.startswith("  ") and chains and line.strip():
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        elif line.strip():
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        raise CheckError(f"no chain in {path}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {chain['in']} lists {len(chain['flops'])} flops, "
                             f"its header says {chain['length']}")
    return chains


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_buffer(cell):
    return re.match(r"(BUF|HB)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


# Walk back from a scan output to what starts the chain: a port, a lane pin or a break
def trace_back(connect, out_bit):
    netlist = connect.netlist
    net = connect.port_net(out_bit)
    flops = []
    inverters = 0
    seen = set()
    while True:
        if net in seen:
            return {"flops": flops, "inverters": inverters, "start": None, "problem": f"loop at net {net}"}
        seen.add(net)
        if net.startswith("const:"):
            return {"flops": flops, "inverters": inverters, "start": None, "problem": f"tied to {net[6:]}"}
        driver = connect.drivers.get(net)
        if driver is None:
            port = net.split("[")[0]
            if netlist.ports.get(port) == "input":
                return {"flops": flops, "inverters": inverters, "start": ("port", net), "problem": None}
            return {"flops": flops, "inverters": inverters, "start": None, "problem": f"net {net} has no driver"}
        name, pin = driver
        cell, pins = netlist.instances[name]
        if is_scan_flop(cell) and pin == "QN":
            flops.append(name)
            inverters += 1
            net = connect.root(pins.get("SI", "const:open"))
        elif is_buffer(cell) or is_inverter(cell):
            inverters += is_inverter(cell)
            net = connect.root(pins.get("A", "const:open"))
        elif cell == LANE_MODULE:
            return {"flops": flops, "inverters": inverters, "start": ("lane", name, pin), "problem": None}
        else:
            return {"flops": flops, "inverters": inverters, "start": None,
                    "problem": f"passes through {cell} {name}/{pin}"}


# Follow a scan input through buffers to the pins it reaches
def trace_forward(connect, in_bit):
    netlist = connect.netlist
    reached = []
    inverters = {}
    pending = [(connect.port_net(in_bit), 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in connect.loads.get(net, []):
            cell, pins = netlist.instances[name]
            if (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                output = pins.get("Y")
                if output:
                    pending.append((connect.root(output), inverted + is_inverter(cell)))
            else:
                reached.append((name, pin))
                inverters[(name, pin)] = inverted
    return reached, inverters


# Compare each traced chain with the report, and check the lanes' pass-through wiring
def check_structure(connect, chains, lane_chains):
    problems = []
    for chain in chains:
        trace = trace_back(connect, chain["out"])
        chain["traced"] = len(trace["flops"])
        chain["inverters"] = trace["inverters"]
        if trace["problem"]:
            problems.append(f"{chain['out']}: chain broken after {len(trace['flops'])} flops, {trace['problem']}")
            continue
        start = trace["start"]
        if start[0] != "port" or start[1] != connect.port_net(chain["in"]):
            problems.append(f"{chain['out']}: chain starts at {start[1:]}, not at {chain['in']}")
        traced = list(reversed(trace["flops"]))
        if traced != chain["flops"]:
            first = next((index for index, pair in enumerate(zip(traced, chain["flops"])) if pair[0] != pair[1]),
                         min(len(traced), len(chain["flops"])))
            problems.append(f"{chain['out']}: netlist order differs from the report at flop {first} "
                            f"({len(traced)} flops traced, {chain['length']} reported)")
    for index in lane_chains:
        lane = f"u_lane{index // 2}"
        pin_in, pin_out = f"scan_in[{index % 2}]", f"scan_out[{index % 2}]"
        found = []
        trace = trace_back(connect, f"scan_out[{index}]")
        if trace["problem"] or trace["start"][0] != "lane" or trace["flops"]:
            found.append(f"scan_out[{index}]: not driven by {lane}/{pin_out} "
                         f"({trace['problem'] or trace['start']})")
        elif trace["start"][1:] != (lane, pin_out) or trace["inverters"] % 2:
            found.append(f"scan_out[{index}]: driven by {'/'.join(trace['start'][1:])} with "
                         f"{trace['inverters']} inverters, expected {lane}/{pin_out}")
        reached, inverters = trace_forward(connect, f"scan_in[{index}]")
        if reached != [(lane, pin_in)] or inverters[(lane, pin_in)] % 2:
            names = ", ".join(f"{name}/{pin}" for name, pin in reached) or "nothing"
            found.append(f"scan_in[{index}]: reaches {names}, expected {lane}/{pin_in} alone")
        say(f"scan_in[{index}] -> {lane}/{pin_in}, {lane}/{pin_out} -> scan_out[{index}]: "
            f"{'BROKEN' if found else 'wired'}")
        problems.extend(found)
    return problems


# Simulation

def write_bench(netlist, work, cycles):
    inputs = [name for name, direction in netlist.ports.items() if direction == "input"]
    for port in ("clk", "scan_en", "scan_in"):
        if port not in netlist.ports:
            raise CheckError(f"netlist has no port {port}")
    width = len(netlist.bits("scan_in"))
    connections = []
    for name, direction in netlist.ports.items():
        if name in ("clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif direction == "input":
            connections.append(f".{name}({len(netlist.bits(name))}'b0)")
        else:
            connections.append(f".{name}()")
    bench = work / "scan_tb.v"
    bench.write_text(f"""`timescale 1ns/1ps
module scan_tb;
  reg clk = 1'b0;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer file;

  {netlist.name} dut ({", ".join(connections)});

  // Apply each bit while the clock is low, and log the outputs before the rising edge
  initial begin
    $readmemb("{(work / 'scan_pattern.txt').resolve()}", pattern);
    file = $fopen("{(work / 'scan_response.txt').resolve()}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4 $fdisplay(file, "%b", scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $fclose(file);
    $finish;
  end
endmodule
""")
    return bench, width


def simulate(args, netlist, chains, files, work):
    longest = max(chain["length"] for chain in chains)
    length = longest + args.extra_bits
    cycles = length + longest + 1
    generator = random.Random(args.seed)
    bench, width = write_bench(netlist, work, cycles)
    patterns = {}
    rows = [["0"] * width for _ in range(cycles)]
    for chain in chains:
        bit = int(re.search(r"\[(\d+)\]", chain["in"]).group(1))
        pattern = [generator.randint(0, 1) for _ in range(cycles)]
        patterns[chain["out"]] = pattern
        for cycle in range(cycles):
            rows[cycle][width - 1 - bit] = str(pattern[cycle])
    (work / "scan_pattern.txt").write_text("".join("".join(row) + "\n" for row in rows))

    say(f"simulating {cycles} shift cycles at 10 ns in {args.simulator}, {length} pattern bits a chain")
    start = time.time()
    sources = [str(bench), str(args.netlist_file)] + [str(path) for path in files]
    response_file = work / "scan_response.txt"
    response_file.unlink(missing_ok=True)
    if args.simulator == "icarus":
        program = work / "scan_sim.vvp"
        run(["iverilog", "-g2012", "-o", str(program), "-s", "scan_tb"] + sources, work / "scan_compile.log",
            args.timeout)
        run(["vvp", "-n", str(program)], work / "scan_sim.log", args.timeout)
    else:
        # Verilator runs two-state, so the chains start at 0 rather than X
        build = work / "scan_verilator"
        run(["verilator", "--binary", "--timing", "-j", str(args.threads), "-O1", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "--top-module", "scan_tb", "-Mdir", str(build)] + sources,
            work / "scan_compile.log", args.timeout)
        run([str(build / "Vscan_tb")], work / "scan_sim.log", args.timeout)
    say(f"simulation took {time.time() - start:.0f} s")

    if not response_file.is_file():
        raise CheckError(f"the simulation wrote no {response_file}")
    response = response_file.read_text().split()
    if len(response) != cycles:
        raise CheckError(f"simulation logged {len(response)} cycles, expected {cycles}")
    results = []
    for chain in chains:
        bit = int(re.search(r"\[(\d+)\]", chain["out"]).group(1))
        delay = chain["length"]
        inversion = chain["length"] % 2
        pattern = patterns[chain["out"]]
        errors = 0
        first = None
        for cycle in range(delay, delay + length):
            value = response[cycle][width - 1 - bit]
            expected = str(pattern[cycle - delay] ^ inversion)
            if value != expected:
                errors += 1
                if first is None:
                    first = (cycle, value, expected)
        results.append((chain, length, errors, first))
    return results


def latest_database(build):
    for stage in STAGES:
        path = build / f"{stage}.odb"
        if path.is_file():
            return path
    raise CheckError(f"no stitched database in {build} ({', '.join(s + '.odb' for s in STAGES)})")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--build-root", default="build")
    parser.add_argument("--netlist", help="use this netlist instead of one written from the latest database")
    parser.add_argument("--chains", help="chain report, default the level's reports/scan_chains.txt")
    parser.add_argument("--kit-lib-dir", default="build/kit/lib")
    parser.add_argument("--clock-gate-model", default="tests/ICGx1_ASAP7_75t_R.v")
    parser.add_argument("--sram-models", default="tb/models")
    parser.add_argument("--lane-lef", help="lane view for the top, default the lane's views/trig_lane.lef")
    parser.add_argument("--extra-bits", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--netlist-only", action="store_true", help="write the netlist and stop")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    build = pathlib.Path(args.build_root) / args.level
    work = build / "checks"
    work.mkdir(parents=True, exist_ok=True)
    args.lane_lef = args.lane_lef or str(pathlib.Path(args.build_root) / LANE_MODULE / "views" / f"{LANE_MODULE}.lef")
    try:
        # Write the netlist
        if args.netlist:
            args.netlist_file = pathlib.Path(args.netlist)
            say(f"netlist {args.netlist_file}")
        else:
            database = latest_database(build)
            args.netlist_file = work / "scan_netlist.v"
            script = work / "scan_write_netlist.tcl"
            script.write_text(f"read_db {database}\nwrite_verilog {args.netlist_file}\n")
            say(f"writing the netlist of {database}")
            run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / "scan_write_netlist.log", 600)
        if not args.netlist_file.is_file():
            raise CheckError(f"missing netlist {args.netlist_file}")
        if args.netlist_only:
            print(f"scan_shift: netlist written to {args.netlist_file}")
            return 0

        # Read netlist, models and chains
        netlist = read_netlist(args.netlist_file)
        say(f"{netlist.name}: {len(netlist.instances)} instances")
        files, outputs = cell_models(args, netlist, work)
        chains = read_chains(pathlib.Path(args.chains or build / "reports" / "scan_chains.txt"))
        connect = Connectivity(netlist, outputs)

        # Trace the chains and the lanes' pass-through
        scan_bits = len(netlist.bits("scan_out"))
        own = {int(re.search(r"\[(\d+)\]", chain["out"]).group(1)) for chain in chains}
        lanes = {cell for cell, _ in netlist.instances.values()} & {LANE_MODULE}
        lane_chains = sorted(set(range(scan_bits)) - own) if lanes else []
        if not lanes and len(own) != scan_bits:
            raise CheckError(f"the report has {len(own)} chains for {scan_bits} scan outputs")
        say(f"tracing {len(chains)} chains in the netlist" +
            (f" and {len(lane_chains)} lane chains to the lane pins" if lane_chains else ""))
        problems = check_structure(connect, chains, lane_chains)

        # Shift the pattern
        results = simulate(args, netlist, chains, files, work)
    except CheckError as error:
        print(f"scan_shift: FAIL, {args.level}: {error}")
        return 1

    print(f"{'chain':<28} {'flops':>6} {'traced':>6} {'inverts':>7} {'bits':>6} {'errors':>6}  result")
    failed = 0
    for chain, length, errors, first in results:
        result = "PASS" if not errors else f"FAIL, first at cycle {first[0]}: got {first[1]}, expected {first[2]}"
        failed += bool(errors)
        inverts = "yes" if chain["length"] % 2 else "no"
        print(f"{chain['in'] + ' -> ' + chain['out']:<28} {chain['length']:>6} {chain['traced']:>6} "
              f"{inverts:>7} {length:>6} {errors:>6}  {result}")
    for problem in problems:
        print(f"scan: {problem}")
    longest = max(chain["length"] for chain in chains)
    summary = (f"{args.level}, {len(chains)} chains simulated (longest {longest} flops), "
               f"{len(lane_chains)} lane chains wired")
    if failed or problems:
        print(f"scan_shift: FAIL, {summary}, {failed} chains shifted wrong, {len(problems)} structural errors")
        return 1
    print(f"scan_shift: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
